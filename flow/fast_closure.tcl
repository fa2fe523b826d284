source [file dirname [info script]]/common.tcl
source $flow_dir/clock_lead.tcl

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# DESIGN
# The final stage's database with its extraction, one scaled copy a corner, timed in functional mode as the
# committed constraints give it. Nothing is extracted in this session before routing, since extraction drops the
# router's patches from the stored wires.
set ::clock_tree_built 1
read_corners
read_db $build_dir/8_final.odb
read_sdc $func_sdc
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock Metal3-Metal5
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_final_$corner.spef
}
set block [ord::get_db_block]

proc report_closure {name} {
  global report_dir
  set timing_report $report_dir/$name.txt
  report_tns -digits 3 > $timing_report
  report_wns -digits 3 >> $timing_report
  report_worst_slack -max -digits 3 >> $timing_report
  report_worst_slack -min -digits 3 >> $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
  report_checks -path_delay max -corner slow -group_path_count 100 -format end -digits 3 >> $timing_report
  report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 3 >> $timing_report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_closure 9_closure_before

# Each net's pins with their cells' places, to find the nets that the edits change.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# SRAM CLOCK LEAD
# The route stage tunes the lead on global-route parasitics, which read the register tree's many short leaf nets
# slower and the SRAM branch's long wires faster than the routed wires (up to 0.25 ns apart in a group). Each
# group's lead is read here from the extraction, and a group outside 0.8 +- 0.1 ns at slow loses a delay cell of
# its branch, or gains one, ahead of its group buffer.
set closure_lead_low 0.7
set closure_lead_high 0.9

proc group_leads {} {
  set register_mean [mean_clock_arrival clk_core slow]
  set leads {}
  dict for {group pins} [sram_groups] {
    set times [lmap pin $pins { pin_latency $pin slow }]
    dict set leads $group [expr {$register_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $leads
}

# The delay cells ahead of a group's buffer, nearest the buffer first, each with its delay at slow.
proc branch_delays {group} {
  global block
  set cells {}
  set net [[[$block findInst clk_core_sram_$group] findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_core_sram_${group}_delay* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set delay [expr {[pin_latency [get_pins [$inst getName]/X] slow] - [pin_latency [get_pins [$inst getName]/A] slow]}]
    lappend cells [list $inst $delay]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Each group's action: a delay cell of its branch to remove, or a cell to insert ahead of its buffer.
set actions {}
dict for {group lead} [group_leads] {
  puts [format "CLOSURE lead %-12s %.3f ns" $group $lead]
  if {$lead < $closure_lead_low} {
    foreach cell [lsort -real -index 1 [branch_delays $group]] {
      lassign $cell inst delay
      if {$lead + $delay > $closure_lead_high} continue
      puts [format "CLOSURE lead %-12s loses %s (%s, %.3f ns)" $group [$inst getName] [[$inst getMaster] getName] $delay]
      lappend actions [list remove $inst]
      set lead [expr {$lead + $delay}]
      if {$lead >= $closure_lead_low} break
    }
  } elseif {$lead > $closure_lead_high} {
    set excess [expr {$lead - $sram_lead}]
    foreach {delay cell} $lead_delay_cells {
      if {$excess >= $delay} break
    }
    puts [format "CLOSURE lead %-12s gains a %s" $group $cell]
    lappend actions [list insert $group $cell]
  }
}

# ROUTING
# Only the nets whose pins changed are routed again, and the fill is put back afterwards. The legalizer must be set
# up before insert_buffer places a cell.
if {[llength $actions] > 0} {
  set signatures [net_signatures]
  remove_fillers
  global_route -start_incremental
  detailed_placement -max_displacement {100 100}
  foreach action $actions {
    if {[lindex $action 0] eq "remove"} {
      remove_clock_buffer [lindex $action 1]
    } else {
      lassign $action - group cell
      insert_buffer -buffer_cell $cell -load_pins [get_pins clk_core_sram_$group/A] \
        -buffer_name clk_core_sram_${group}_closure -net_name clk_core_sram_${group}_closure_net
    }
  }
  detailed_placement -max_displacement {100 100}
  check_placement -verbose
  set rerouted 0
  dict for {name signature} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $signature} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "CLOSURE routing: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/9_closure_congestion.rpt
  set violations [route_with_antennas 9_closure]
  if {$violations > 0} {
    save_checkpoint 9_closure-failed.odb
    error "detailed route left $violations violations, see $report_dir/9_closure_drc.rpt"
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# DATABASE AND VIEWS
# The written constraints are the functional mode's as committed, with scan_en held at 0.
save_checkpoint 9_closure.odb
write_def $build_dir/9_closure.def
write_verilog -remove_cells $fillers $build_dir/9_closure.v
write_sdc -no_timestamp $build_dir/9_closure.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_closure.spef
foreach corner $corners {
  set scale [dict get $extraction_cap_scale $corner]
  set corner_spef $build_dir/9_closure_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/9_closure.spef > $corner_spef
  if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $corner_spef} count] || $count != 1} {
    error "$corner_spef: no capacitance unit of $scale PF"
  }
  read_spef -corner $corner $corner_spef
}
report_closure 9_closure_timing
dict for {group lead} [group_leads] {
  puts [format "CLOSURE lead %-12s %.3f ns after" $group $lead]
}
report_checks -path_delay max -corner slow -group_path_count 100 -format end -digits 3 > $report_dir/9_closure_worst.txt
