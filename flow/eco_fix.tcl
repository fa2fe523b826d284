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

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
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

# The detailed router misreads a stored wire whose path ends on a point with an extension, and stops with
# DRT-1010 on an unsupported non-orthogonal wire. Such wires are taken off before each detailed route, so
# those nets are routed again inside their stored guides.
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

# A copy of a clock buffer on the same input net takes the given sinks, so that they keep the depth of
# the rest of the tree.
proc twin_buffer {buffer name sinks location} {
  global db block
  set input_net [[$buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set twin [odb::dbInst_create $block [$buffer getMaster] $name]
  [$twin findITerm A] connect $input_net
  [$twin findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  return $net
}

# ROUTING PHASE
# The edited and globally routed database is saved as 9_eco_edit.odb, and the detailed route runs in a second
# session from it, so that the route can be repeated without the edits.
if {[info exists ::env(LMH_ECO_PHASE)] && $::env(LMH_ECO_PHASE) eq "route"} {
  load_checkpoint 9_eco_edit.odb 1
  set db [ord::get_db]
  set block [ord::get_db_block]
  clear_extended_wires
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -save_guide_updates -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/9_eco_antenna.txt]} {incr round} {
    if {[catch {repair_antennas sg13g2_antennanp -iterations 3} message]} {
      puts "ECO antennas: $message"
      break
    }
    global_connect
    clear_extended_wires
    detailed_route -output_drc $report_dir/9_eco_drc.rpt -save_guide_updates -verbose 1
  }
  set violations [detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $report_dir/9_eco_antenna.txt]
  puts "ECO route: $antenna_nets nets over the antenna ratio, $violations router violations"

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
  foreach corner $corners {
    set mean [mean_clock_arrival clk_core $corner]
    set latency [pin_latency [get_pins u_ingest.ev_ready_reg/CLK] $corner]
    puts [format "ECO ready: %s clock at %.3f ns, register mean %.3f ns" $corner $latency $mean]
  }
  if {$violations > 0} {
    error "detailed route left $violations violations, see $report_dir/9_eco_drc.rpt"
  }
  return
}

load_checkpoint 8_final.odb 1
set db [ord::get_db]
set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted at the kit's nominal rules. Sign-off scales capacitance by 1.12 at the slow corner, which the
# repair margins below cover.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco_base.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_base.spef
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

# EV_READY CLOCK
# The ev_ready register left the register tree for an early branch, which put it 1.6 ns ahead of the other
# port registers at the slow corner. It goes back onto the nearest ungated register leaf. Where that leaf's
# sinks lie far off, its buffer gets a twin beside the register instead, so the long wire is driven ahead
# of the leaf and the register pin keeps a short slew.
set core_clock [$block findNet clk_core]
set ready_pin [[$block findInst u_ingest.ev_ready_reg] findITerm CLK]
set ready_net [$ready_pin getNet]
lassign [$ready_pin getAvgXY] - ready_x ready_y
set near_leaf [expr {100 * [$block getDbUnitsPerMicron]}]

proc register_leaf {net} {
  global core_clock
  while {$net ne $core_clock} {
    if {[string match clk_core_early* [$net getName]] || [string match clk_core_sram_* [$net getName]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaf_distance [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq $ready_pin || [[$inst getMaster] isBlock]} continue
  if {[string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || $net eq $ready_net} continue
  lassign [$clock_pin getAvgXY] - x y
  set distance [expr {abs($x - $ready_x) + abs($y - $ready_y)}]
  set name [$net getName]
  if {![dict exists $leaf_distance $name] || $distance < [dict get $leaf_distance $name]} {
    dict set leaf_distance $name $distance
  }
}
set candidates {}
dict for {name distance} $leaf_distance {
  lappend candidates [list $distance $name]
}

set ready_leaf ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance name
  set net [$block findNet $name]
  if {![register_leaf $net]} continue
  set leaf_buffer [[$net getFirstOutput] getInst]
  if {$distance <= $near_leaf && [load_count $net] < 8} {
    set ready_leaf $net
    puts [format "ECO ready: u_ingest.ev_ready_reg/CLK from %s to leaf %s, nearest sink %.1f um" \
      [$ready_net getName] $name [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    $ready_pin disconnect
    $ready_pin connect $ready_leaf
    break
  }
  if {$distance > $near_leaf && [load_count [[$leaf_buffer findITerm A] getNet]] < 8} {
    set ready_leaf [twin_buffer $leaf_buffer clk_core_ready_leaf [list $ready_pin] [list $ready_x $ready_y]]
    lappend touched_nets [[$leaf_buffer findITerm A] getNet]
    puts [format "ECO ready: u_ingest.ev_ready_reg/CLK from %s to clk_core_ready_leaf, a twin of %s (%s), nearest leaf sink %.1f um" \
      [$ready_net getName] [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] \
      [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    break
  }
}
if {$ready_leaf eq ""} {
  error "no ungated register leaf with a free fanout slot for u_ingest.ev_ready_reg"
}
lappend touched_nets $ready_leaf

# The unloaded branch is removed back to the first net that still has other loads.
set net $ready_net
while {$net ne "NULL" && [load_count $net] == 0} {
  set driver [$net getFirstOutput]
  set upstream NULL
  if {$driver ne "NULL"} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    puts "ECO ready: removing [$buffer getName] ([[$buffer getMaster] getName]) and net [$net getName]"
    odb::dbInst_destroy $buffer
  }
  odb::dbNet_destroy $net
  set net $upstream
}
if {$net ne "NULL"} {
  lappend touched_nets $net
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds the clock nets too. A clock net over it gets a twin of its driver on the
# same input net, which takes the half of the sinks on one side.
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [load_count $net] <= 8} continue
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net 1
    }
  }
  if {$clock_net} {
    lappend split_nets $net
  }
}
foreach net $split_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] over the fanout limit has no driving cell"
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  if {[load_count $input_net] >= 8} {
    error "clock net [$net getName]: its driver's input net [$input_net getName] has no free fanout slot"
  }

  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set moved [lrange [lsort -integer -index $axis $sinks] [expr {[llength $sinks] / 2}] end]
  set x 0
  set y 0
  foreach sink $moved {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set location [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
  set twin_net [twin_buffer $buffer "[$buffer getName]_split" [lmap sink $moved { lindex $sink 0 }] $location]
  puts "ECO fanout: [$net getName] [llength $sinks] loads, [llength $moved] moved to [$buffer getName]_split"
  lappend touched_nets $net $twin_net $input_net
  dict unset slow_leaves [$net getName]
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
set ready_offset 0.0
foreach corner $corners {
  set mean [mean_clock_arrival clk_core $corner]
  set latency [pin_latency [get_pins u_ingest.ev_ready_reg/CLK] $corner]
  set ready_offset [expr {max($ready_offset, abs($latency - $mean))}]
  puts [format "ECO ready: %s clock at %.3f ns, register mean %.3f ns (placement estimate)" $corner $latency $mean]
}
if {$ready_offset > 0.4} {
  error [format "u_ingest.ev_ready_reg/CLK is %.3f ns from the register mean" $ready_offset]
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_base.spef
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
