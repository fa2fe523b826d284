source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Metal-only change on the compact derivative's final database: STATUS[4] (saturated) is built from spare cells
# that are taken off their tie nets and wired in. No cell is added, removed, moved or resized.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set base_dir $::env(LMH_ECO_BASE_DIR)
set banks 8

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
  foreach pin $::flag_pins {
    report_checks -path_delay max -to $pin -fields {slew cap fanout} -digits 3 >> $timing_report
    report_checks -path_delay min -to $pin -digits 3 >> $timing_report
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal ECO: [$inst getName]/$pin is open"
  }
  return $net
}

# A base net at the fanout limit of 8 is tapped behind one of its buffers instead, which carries the same value.
proc tap_net {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[buffer_cell [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$loads < 8} {
      if {$candidate ne $net} {
        puts "metal ECO: [$net getName] drives 8 loads, tapped behind its buffer at [$candidate getName]"
      }
      return $candidate
    }
  }
  error "metal ECO: no net on [$net getName] or behind its buffers has room for another load"
}

proc driver_master {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BASE DATABASE
# The derivative's final database and the final stage's extraction of it, a copy a corner. Nothing is extracted
# in this session before routing: extraction drops the router's patches from the stored wires.
set ::clock_tree_built 1
read_corners
read_db $base_dir/8_final.odb
read_constraints
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $base_dir/8_final_$corner.spef
}
set flag_pins {}

proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set start_cells [cell_record]
set start_nets [net_signatures]
report_eco 9_eco_before

# SPARES
# The insertion list of the derivative's flow: every spare's cell and cluster. A spare is taken once.
set spares [dict create]
set file [open $base_dir/spares.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master
  if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name - cluster kind]} {
    error "metal ECO: spare name $name does not give its cluster"
  }
  dict set spares $name [list $master $cluster $kind]
}
close $file
set used [dict create]

# The nearest cluster to a point that still has a free spare of each kind asked, with those spares.
proc take_spares {x y kinds function} {
  global spares used block
  set clusters [dict create]
  dict for {name entry} $spares {
    if {[dict exists $used $name]} continue
    lassign $entry - cluster kind
    dict lappend clusters $cluster [list $kind $name]
  }
  set best ""
  set best_distance 0
  dict for {cluster members} $clusters {
    set taken {}
    set free $members
    foreach kind $kinds {
      set index [lsearch -index 0 $free $kind]
      if {$index < 0} {
        set taken {}
        break
      }
      lappend taken [lindex $free $index 1]
      set free [lreplace $free $index $index]
    }
    if {[llength $taken] != [llength $kinds]} continue
    lassign [center [$block findInst [lindex $taken 0]]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $taken
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal ECO: no cluster has free [join $kinds {, }] for $function"
  }
  # A spare taken into the logic is no longer guarded.
  foreach name $best {
    dict set used $name $function
    [$block findInst $name] setDoNotTouch 0
  }
  return [lmap name $best { $block findInst $name }]
}

proc take_cluster {cluster kinds function} {
  global block
  set inst [$block findInst spare_${cluster}_[lindex $kinds 0]_0]
  if {$inst eq "NULL"} {
    error "metal ECO: no cluster $cluster"
  }
  lassign [center $inst] x y
  return [take_spares $x $y $kinds $function]
}

# A spare input leaves its tie net for the given net. Tie nets are dont_touch, so the guard is lifted around it.
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $guarded
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal ECO: cannot create net $name"
  }
  return $net
}

proc drive {inst pin name} {
  set net [new_net $name]
  [$inst findITerm $pin] connect $net
  return $net
}

global_route -start_incremental

# BANK TERMS
# The clamp's select reaches result bits 0 to 30 through one shared net, low for a positive clamp (a NAND4, then
# buffers). Each bank's term is add_valid and that clamp, registered in the bank's spare flop. The select is
# taken off the loop through a spare buffer, so the loop gains one pin's load.
set terms {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set roots [dict create]
  for {set bit 0} {$bit < 31} {incr bit} {
    set result [pin_net [find_inst "gen_bank\[$bank\].u_bank.forward_one\[$bit\]_reg"] D]
    set gate [[root_net $result] getFirstOutput]
    foreach iterm [[$gate getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      dict incr roots [[root_net [$iterm getNet]] getName]
    }
  }
  set clamp ""
  set most 0
  dict for {name count} $roots {
    if {$count > $most} {
      set clamp [$block findNet $name]
      set most $count
    }
  }
  if {$most < 24 || ![string match sg13g2_nand4* [driver_master $clamp]]} {
    error "metal ECO: bank $bank has no clamp select shared by the result bits and driven by a NAND4"
  }
  set valid [pin_net [find_inst "gen_bank\[$bank\].u_bank.add_valid_reg"] Q]

  lassign [take_cluster bank$bank {inv buf nor2 flop} "bank $bank term"] inverter buffer gate flop
  wire_pin $inverter A [tap_net $valid]
  wire_pin $buffer A [tap_net $clamp]
  set valid_low [drive $inverter Y saturate_valid_low_$bank]
  set clamp_low [drive $buffer X saturate_clamp_low_$bank]
  wire_pin $gate A $valid_low
  wire_pin $gate B $clamp_low
  wire_pin $flop D [drive $gate Y saturate_term_next_$bank]
  lappend terms [pin_net $flop Q]
  lappend flag_pins [get_pins [$flop getName]/D]
  puts "metal ECO: bank $bank clamp select [$clamp getName], term in [$flop getName]"
}

# FLAG TREE
# Pairs of banks meet in a NOR beside their midpoint, the halves in a NAND, each driving its long wire through
# its cluster's buffer.
proc tree_gate {kind inputs function} {
  set x 0
  set y 0
  foreach net $inputs {
    lassign [center [[$net getFirstOutput] getInst]] nx ny
    incr x $nx
    incr y $ny
  }
  set count [llength $inputs]
  lassign [take_spares [expr {$x / $count}] [expr {$y / $count}] [list $kind buf] $function] gate buffer
  wire_pin $gate A [lindex $inputs 0]
  wire_pin $gate B [lindex $inputs 1]
  set out [drive $gate Y ${function}_low]
  wire_pin $buffer A $out
  return [drive $buffer X $function]
}

set pairs {}
foreach {first second} {0 1 2 3 4 5 6 7} {
  lappend pairs [tree_gate nor2 [list [lindex $terms $first] [lindex $terms $second]] saturate_pair_$first$second]
}
set north [tree_gate nand2 [lrange $pairs 0 1] saturate_north]
set south [tree_gate nand2 [lrange $pairs 2 3] saturate_south]

# STICKY FLAG
# D = (north | south | saturated) and not clear, with clear = rst | readout_done | clear_done, the floor flag's
# own clear: the B1 input of that flag's AOI, driven by a NAND of NOR(clear_done, readout_done) and the inverted
# reset.
set floored_gate [[pin_net [find_inst u_control.floored_reg] D] getFirstOutput]
set clear [[$floored_gate getInst] findITerm B1]
if {![string match sg13g2_a21oi* [[[$floored_gate getInst] getMaster] getName]] || [$clear getNet] eq "NULL"} {
  error "metal ECO: the floor flag's input is not an AOI with the clear on B1"
}
set clear [$clear getNet]
set clear_inputs {}
foreach iterm [[[$clear getFirstOutput] getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    set driver [[$iterm getNet] getFirstOutput]
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend clear_inputs [[$input getNet] getName]
      }
    }
  }
}
if {"clear_done" ni $clear_inputs || "readout_done" ni $clear_inputs} {
  error "metal ECO: [$clear getName] is not the floor flag's clear ($clear_inputs)"
}

lassign [take_cluster regs {nor2 inv aoi21 flop} "saturated flag"] gate inverter aoi flop
set saturated [pin_net $flop Q]
wire_pin $gate A $north
wire_pin $gate B $south
set none [drive $gate Y saturate_none]
wire_pin $inverter A $saturated
set saturated_low [drive $inverter Y saturated_low]
wire_pin $aoi A1 $none
wire_pin $aoi A2 $saturated_low
wire_pin $aoi B1 [tap_net $clear]
wire_pin $flop D [drive $aoi Y saturated_next]
lappend flag_pins [get_pins [$flop getName]/D]
puts "metal ECO: saturated flag in [$flop getName], clear [$clear getName]"

# STATUS READ BIT
# The floor flag reaches STATUS[3] through an AOI whose partner input is the STATUS select. Bit 4 of the register
# file's read data gains saturated and that select: OR = NAND(NAND(saturated, select), NOT bit).
set select ""
foreach iterm [[pin_net [find_inst u_control.floored_reg] Q] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_a22oi* [[$inst getMaster] getName]]} continue
  set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
  set select [pin_net $inst $partner]
}
if {$select eq ""} {
  error "metal ECO: the floor flag feeds no AOI of the read path"
}
set read_bit [$block findNet [db_name register_rdata\[4\]]]
if {$read_bit eq "NULL"} {
  error "metal ECO: no net register_rdata\[4\]"
}
set read_loads [lmap iterm [$read_bit getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
lassign [center [[lindex $read_loads 0] getInst]] x y
lassign [take_spares $x $y {nand2 nand2 inv} "STATUS[4] read"] gate output inverter
wire_pin $gate A $saturated
wire_pin $gate B [tap_net $select]
set selected_low [drive $gate Y status_saturated_low]
wire_pin $inverter A $read_bit
set bit_low [drive $inverter Y status_bit4_low]
set read_new [new_net status_bit4]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_new
}
wire_pin $output A $selected_low
wire_pin $output B $bit_low
[$output findITerm Y] connect $read_new
puts "metal ECO: STATUS select [$select getName], read bit [$read_bit getName]"

# ANTENNA DIODES
# A touched net longer than 150 um gets the free diode nearest to each spare gate it drives, since no diode can be
# inserted later (about 240 um of wire on one gate side breaks the kit's ratio).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDefUnits])}]
}

proc touched_nets {} {
  global start_nets block
  set touched {}
  dict for {name signature} [net_signatures] {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $signature} continue
    lappend touched [$block findNet $name]
  }
  return $touched
}

proc diode_at_gates {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match spare_* [[$iterm getInst] getName]]
        || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [center [$iterm getInst]] x y
    wire_pin [take_spares $x $y diode "antenna diode of [$net getName]"] A $net
    incr count
  }
  return $count
}

set diode_reach 150.0
set diodes 0
foreach net [touched_nets] {
  if {[net_span $net] > $diode_reach} {
    incr diodes [diode_at_gates $net]
  }
}
puts "metal ECO: $diodes diodes connected on new nets over $diode_reach um"

# CELLS
# Every cell keeps its master, place, orientation and status.
set moved {}
dict for {name entry} [cell_record] {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $entry} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [dict size [cell_record]] != [dict size $start_cells]} {
  error "metal ECO: cells changed: [lrange $moved 0 9]"
}

# ROUTING
# Wires of every net whose pins changed are taken off, so that the router builds them afresh.
set touched [touched_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal ECO: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
detailed_route -output_drc $report_dir/9_eco_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]

# ANTENNAS
# A touched net still over the ratio takes the next free diodes nearest its gates and is routed again, up to
# three times.
for {set round 1} {$round <= 3} {incr round} {
  set failing {}
  foreach net $touched {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend failing $net
    }
  }
  if {[llength $failing] == 0} break
  global_route -start_incremental
  foreach net $failing {
    if {[diode_at_gates $net] == 0} {
      error "metal ECO: [$net getName] is over the antenna ratio and drives no spare gate"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "metal ECO: round $round, [llength $failing] nets over the antenna ratio"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -save_guide_updates -verbose 1
  set violations [detailed_route_num_drvs]
}
set antenna_nets [check_antennas -report_file $report_dir/9_eco_antenna.txt]
puts "ROUTE 9_eco: $antenna_nets nets over the antenna ratio, $violations router violations"

# USED SPARES
set file [open $build_dir/spares_used.tsv w]
puts $file "instance\tfunction\tpins"
dict for {name function} $used {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  puts $file "$name\t$function\t[join $pins ,]"
}
close $file
puts "metal ECO: [dict size $used] spares used"

# DATABASE AND VIEWS
# The written constraints are the functional mode's as committed, with scan_en held at 0.
global_connect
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
  set scale [dict get $extraction_cap_scale $corner]
  set corner_spef $build_dir/9_eco_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/9_eco.spef > $corner_spef
  read_spef -corner $corner $corner_spef
}
report_eco 9_eco_timing
if {$violations > 0 || $antenna_nets > 0} {
  error "metal ECO: $violations router violations and $antenna_nets antenna nets, see $report_dir"
}
