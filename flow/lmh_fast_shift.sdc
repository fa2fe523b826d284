source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 1.0 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset ports drive the flops directly, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: both resets are held inactive while the chains shift, so the bypassed reset nets are static.
set_case_analysis 1 [get_ports {core_rst_n presetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# CLK_CORE PORTS
set core_inputs [get_ports {ev_valid ev_data[*] ro_ready core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ev_ready ro_valid ro_data[*] ro_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# PCLK PORTS
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_input_delay {*}$apb_clock -max 10.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK CROSSINGS
# APB to core: the request level enters a synchronizer, and the held address, data and direction are read only after the synchronized request rises.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# APB to core: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Core to APB: the acknowledge level and reset status enter synchronizers, and the read word is held until the synchronized acknowledge rises.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Core to APB: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
