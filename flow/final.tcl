source [file dirname [info script]]/common.tcl

# The final views are timed in functional mode exactly as the committed constraints give it, with scan_en held.
set ::clock_tree_built 1
read_corners
read_db $build_dir/7_route.odb
read_sdc $func_sdc
set_parasitics

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing against routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DATABASE AND VIEWS
save_checkpoint 8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/8_final.v
write_sdc -no_timestamp $build_dir/8_final.sdc

# PARASITICS
# Extracted at the kit's nominal rules into 8_final.spef, which the checks and the ECO stages read. The report
# reads a copy a corner with capacitance scaled as sign-off scales it: read nominal at every corner, the
# derivative's worst path came out 0.31 ns kinder than sign-off (+0.368 against +0.057 ns).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $corners {
  set scale [dict get $extraction_cap_scale $corner]
  set corner_spef $build_dir/8_final_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/8_final.spef > $corner_spef
  if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $corner_spef} count] || $count != 1} {
    error "$corner_spef: no capacitance unit of $scale PF"
  }
  read_spef -corner $corner $corner_spef
}

# REPORT
set timing_report $report_dir/8_final_timing.txt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_design_area >> $timing_report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3 >> $timing_report
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 100 -format end -digits 3 > $report_dir/8_final_worst.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
