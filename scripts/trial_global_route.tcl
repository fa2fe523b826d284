source [file join [file dirname [info script]] .. flow common.tcl]

# Global route of the tree stage's database with the route stage's layers and adjustments, to judge congestion and
# timing before any repair of the route stage. Writes the congestion report and a database for the congestion map.
load_checkpoint 6_cts.odb 1
set_routing_layers -signal $routing_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $report_dir/trial_congestion.rpt \
  -verbose} message]
if {$failed} {
  puts "TRIAL global route: $message"
}
write_db $build_dir/trial_global_route.odb
if {!$failed} {
  estimate_parasitics -global_routing
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format summary \
    -digits 3 > $report_dir/trial_global_route.setup.txt
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format summary \
    -digits 3 > $report_dir/trial_global_route.hold.txt
}

# Full reports of the endpoints named in TRIAL_ENDPOINTS.
if {!$failed && [info exists ::env(TRIAL_ENDPOINTS)]} {
  foreach pin $::env(TRIAL_ENDPOINTS) {
    report_checks -path_delay max -corner slow -to [get_pins $pin] -fields {slew cap fanout} -digits 3 \
      >> $report_dir/trial_global_route.paths.txt
  }
}
