source [file dirname [info script]]/common.tcl
source $flow_dir/clock_lead.tcl

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc report_eco {name} {
  global report_dir
  set timing_report $report_dir/$name.txt
  report_tns -digits 3 > $timing_report
  report_wns -digits 3 >> $timing_report
  report_worst_slack -max -digits 3 >> $timing_report
  report_worst_slack -min -digits 3 >> $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
  }
  return [expr {$worst * 1e3}]
}

# Each signal net's pins, with their cells' masters and places, to find the nets that the edits change.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A fallback: the detailed router can stop with DRT-1010 (an unsupported non-orthogonal wire) on a stored wire
# whose path ends on a point with an extension. Such wires are taken off, so those nets are routed again
# inside their stored guides.
proc clear_extended_wires {} {
  set decoder [odb::dbWireDecoder]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr cleared
        break
      }
    }
  }
  puts "ECO routing: $cleared nets with extended wire ends unrouted"
}

load_checkpoint 8_final.odb 1
set db [ord::get_db]
set block [ord::get_db_block]

# ROUTED PARASITICS
# The final stage's extraction of this database, at the kit's nominal rules. Sign-off scales capacitance by
# 1.12 at the slow corner, which the repair margins below cover. Nothing is extracted in this session before
# routing: extraction drops the router's patches from the stored wires, and the detailed router then stopped
# on them (DRT-1010) and, with them taken off, diverged.
set base_spef $build_dir/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $base_spef
}
report_eco 9_eco_before

# Clock nets whose register pins come within 10 ps of sign-off's 150 ps at the typical corner, on the
# routed wires.
set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [pin_slew $pin typ]
  if {$slew <= 140.0} continue
  set name [sta::get_full_name $pin]
  if {[catch {sta::sta_to_db_pin $pin} iterm]} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net_name [[$iterm getNet] getName]
  if {![dict exists $slow_leaves $net_name] || $slew > [lindex [dict get $slow_leaves $net_name] 1]} {
    dict set slow_leaves $net_name [list $name $slew]
  }
}

# BASELINE
# Every cell present now, with its master, so that new and resized cells can be told apart afterwards.
set original_masters [dict create]
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets {}
set base_signatures [net_signatures]

remove_fillers
global_route -start_incremental

# The legalizer must be set up before the resizer places a cell, so it runs once here with every cell locked.
set placed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_insts $inst
    $inst setPlacementStatus LOCKED
  }
}
if {[catch {detailed_placement} message]} {
  puts "ECO legalizer setup: $message"
}
foreach inst $placed_insts {
  $inst setPlacementStatus PLACED
}

# CLOCK SLEW
# Each clock net found above gets the next larger buffer.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name worst} $slow_leaves {
  set net [$block findNet $name]
  set buffer [[$net getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  set index [lsearch $clock_buffers $master]
  if {$index < 0 || $index == [llength $clock_buffers] - 1} {
    error "clock net $name: slew [format %.1f [lindex $worst 1]] ps at [lindex $worst 0], driver [$buffer getName] ($master) cannot be upsized"
  }
  set larger [lindex $clock_buffers [expr {$index + 1}]]
  puts [format "ECO slew: %s %.1f ps at typ, %s from %s to %s" [lindex $worst 0] [lindex $worst 1] [$buffer getName] $master $larger]
  $buffer swapMaster [$db findMaster $larger]
  lappend touched_nets $net [[$buffer findITerm A] getNet]
}

# PARASITICS AFTER THE CLOCK EDITS
# The resizer refuses nets that were edited outside it (EST-0104) until everything is estimated again. The
# placement estimate is set up for that, and for the nets that the repairs change, and the extracted values
# are then read over it for every net that was not edited.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $base_spef
}

# ELECTRICAL REPAIR
# The margins cover sign-off's higher slow-corner capacitance; slew limits at the SRAM data pins are met by
# upsizing their drivers, and capacitance at SRAM outputs by a buffer.
repair_design -slew_margin 15 -cap_margin 15

# HOLD
# Every corner stays loaded, so hold buffers are checked against setup at the slow corner as they go in.
repair_timing -hold -hold_margin 0.05
report_eco 9_eco_repaired
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO repaired: worst setup %.3f ns, worst hold %.3f ns" $worst_setup $worst_hold]
if {$worst_setup < 0.0} {
  error "setup slack [format %.3f $worst_setup] ns after the repair"
}

# PLACEMENT
# Only new and resized cells may move; every other cell is locked while the legalizer runs.
set eco_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_masters $name] && [dict get $original_masters $name] eq [[$inst getMaster] getName]} continue
  lappend eco_insts $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_insts $inst] < 0} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {500 500}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO placement: [llength $eco_insts] new or resized cells"

# ROUTING
# Wires of every net whose pins changed or moved are taken off, so the router builds them afresh.
# Besides the nets found by the edits above, that covers nets whose buffers the repair removed.
dict for {name signature} [net_signatures] {
  if {[dict exists $base_signatures $name] && [dict get $base_signatures $name] eq $signature} continue
  lappend touched_nets [$block findNet $name]
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO routing: $rerouted nets unrouted"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
save_checkpoint 9_eco_edit.odb

# DETAILED ROUTE
# The stored wires are read as they are. Wires with an extended end are taken off only if the router stops on
# one of them (DRT-1010), which it did when this session had extracted parasitics before routing.
if {[catch {set violations [route_with_antennas 9_eco]} message]} {
  if {![string match *DRT-1010* $message]} {
    error $message
  }
  puts "ECO routing: $message"
  clear_extended_wires
  set violations [route_with_antennas 9_eco]
}

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE AND VIEWS
# The written constraints are the functional mode's as committed, with scan_en held at 0.
save_checkpoint 9_eco.odb
write_def $build_dir/9_eco.def
write_verilog -remove_cells $fillers $build_dir/9_eco.v
set_case_analysis 0 [get_ports scan_en]
catch {reset_path -from [get_ports scan_en]}
write_sdc -no_timestamp $build_dir/9_eco.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco.spef
}
report_eco 9_eco_timing
if {$violations > 0} {
  error "detailed route left $violations violations, see $report_dir/9_eco_drc.rpt"
}
