source [file dirname [info script]]/common.tcl
source $flow_dir/clock_lead.tcl
load_checkpoint 6_cts.odb 1

proc report_stage {name} {
  global report_dir
  set timing_report $report_dir/$name.txt
  report_tns -digits 3 > $timing_report
  report_wns -digits 3 >> $timing_report
  report_worst_slack -min -digits 3 >> $timing_report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
}

# GLOBAL ROUTE
# Metal2 is held back hardest, since the pin access crowds it and the detailed router slows most there. The
# coordinate tables' pins face each other across a 50 um channel, which also carries the lookup logic and the
# event data eastward, so the layers above keep enough capacity for that channel (at 0.5 on Metal3 and 0.15 on
# Metal4 and Metal5 it overflowed there by 12, and at 40 um with the hold buffers of a 0.1 ns margin by 1 to 2).
set_routing_layers -signal $routing_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# A route left with overflow is saved for the congestion map and stops the flow.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose} message]} {
  save_checkpoint 7_global_route-failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
report_stage 7_global_route_timing

# REPAIR
# The SRAM clock lead is set again on routed clock wires, then what global routing broke is repaired, on
# incremental routes.
global_route -start_incremental
# The legalizer must be set up before insert_buffer places a cell, or insert_buffer crashes.
detailed_placement -max_displacement {500 500}
tune_sram_lead {estimate_parasitics -global_routing}
# Extraction of the routed wires reads up to a fifth more capacitance than the global-route estimate on long
# nets (362.8 fF against the 300 fF limit on the first routed database), so slew and capacitance keep margins.
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -setup_margin $setup_repair_margin
# Sign-off read hold of +0.045 ns after a 0.05 ns margin here (a scan input and a CORDIC valid register), and
# the ECO's incremental route moves neighbouring wires, so hold is repaired to 0.1 ns as at the clock tree.
layout_step hold
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement -max_displacement {500 500}
check_placement -verbose
# The incremental route after the repair is where a floorplan is judged, so it reports its congestion iterations.
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt -verbose} message]} {
  save_checkpoint 7_global_route-failed.odb
  error "incremental global route: $message"
}
estimate_parasitics -global_routing
report_stage 7_repaired_timing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
global_connect

# SETUP
# Detailed routing is started only with setup nearly met at global route, where slack reads pessimistic.
set setup_floor -0.25
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $setup_floor} {
  save_checkpoint 7_global_route-failed.odb
  error "worst setup slack $worst_setup ns at global route, below $setup_floor ns"
}

# DETAILED ROUTE
set violations [route_with_antennas 7_route]

save_checkpoint 7_route.odb
if {$violations > 0} {
  error "detailed route left $violations violations, see $report_dir/7_route_drc.rpt"
}
