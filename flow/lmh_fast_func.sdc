source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 9.0 [get_ports clk_core]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 1.0 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the flops take the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# EVENT PORT
set_input_delay {*}$core_clock -max 6.5 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_clock -max 6.5 [get_ports ev_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ev_ready]

# READOUT STREAM
set_input_delay {*}$core_clock -max 4.5 [get_ports ro_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core_clock -max 4.5 [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ro_valid ro_data[*] ro_last}]

# APB
set_input_delay {*}$apb_clock -max 12.5 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb_clock -max 12.5 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_clock -max 6.25 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 2.5 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.5 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert at any time and release through their own synchronizer, so only a bound on the raw port is kept.
# The zero input delays start the timer at the ports, where the bound then applies.
set_input_delay {*}$core_clock 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# The raw resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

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
