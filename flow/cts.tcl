source [file dirname [info script]]/common.tcl
source $flow_dir/clock_lead.tcl
load_checkpoint 5_1_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core_clock [$block findNet clk_core]

# SRAM CLOCK PINS
# The SRAM clock pins leave the register tree before it is built, and get a shorter branch of their own
# afterwards. The tree builder ignores set_clock_latency on pins.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend sram_pins $iterm
    }
  }
}
if {[llength $sram_pins] != 18} {
  error "expected 18 SRAM clock pins, found [llength $sram_pins]"
}
foreach iterm $sram_pins {
  if {[$iterm getNet] ne $core_clock} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_core"
  }
  $iterm disconnect
}

# REGISTER TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -balance_levels -apply_ndr none

# CLOCK LEAF TWINS
# The tree builder clusters a clock net's sinks next to leaf buffers only above 200 sinks, so every gated net
# below that (CTS-0100 reports no leaf buffers on them) is spread over its whole region, up to 8 sinks a leaf:
# one lookup address leaf spanned 893 um. A root buffer can also be left driving more than 8 loads. On a net
# with a register sink, sinks over 250 um from the driver are grouped within 100 um of each other, then a net
# still over 8 loads is cut along its longer side. Each group or part moves to a twin of the driver on the
# driver's own input net, at the same depth as the rest of the tree.
proc clock_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc twin_clock_sinks {net} {
  global block
  set driver [$net getFirstOutput]
  set register_net 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set register_net 1
    }
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    if {[llength $sinks] > 8} {
      error "clock net [$net getName] over the fanout limit is not driven by a buffer"
    }
    return
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  set groups {}

  # Far sinks
  if {$register_net} {
    lassign [$driver getAvgXY] - dx dy
    set far_limit [ord::microns_to_dbu 250]
    set group_reach [ord::microns_to_dbu 100]
    set far {}
    set near {}
    foreach sink $sinks {
      lassign $sink - x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_limit} {
        lappend far [list {*}$sink $distance]
      } else {
        lappend near $sink
      }
    }
    while {[llength $far] > 0} {
      set far [lsort -integer -decreasing -index 3 $far]
      lassign [lindex $far 0] - fx fy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink - x y
        if {abs($x - $fx) + abs($y - $fy) <= $group_reach} {
          lappend group [lrange $sink 0 2]
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      if {[clock_load_count $input_net] + [llength $groups] / 2 >= 8} {
        puts "CTS twins: [$net getName] keeps [llength $group] far sinks, its input net [$input_net getName] is full"
        lappend near {*}$group
      } else {
        lappend groups far $group
      }
    }
    set sinks $near
  }

  # Parts over the fanout limit
  if {[llength $sinks] > 8} {
    set parts [expr {int(ceil([llength $sinks] / 8.0))}]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    for {set part 1} {$part < $parts} {incr part} {
      lappend groups part [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  if {[llength $groups] > 0 && [clock_load_count $input_net] + [llength $groups] / 2 > 8} {
    error "clock net [$net getName]: the input net [$input_net getName] of its driver has no room for [expr {[llength $groups] / 2}] twins"
  }

  set count [dict create far 0 part 0]
  foreach {kind group} $groups {
    dict incr count $kind
    set name "[$buffer getName]_$kind[dict get $count $kind]"
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    set x 0
    set y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $twin setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $twin setPlacementStatus PLACED
    puts "CTS twins: [$net getName] gives [llength $group] sinks to $name"
  }
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net 1
    }
  }
  if {$clock_net} {
    lappend clock_nets $net
  }
}
puts "CTS twins: [llength $clock_nets] clock nets searched"
foreach net $clock_nets {
  twin_clock_sinks $net
}
detailed_placement -max_displacement {500 500}
estimate_parasitics -placement
repair_clock_nets

# SRAM BRANCH
# One root on the clock port feeds a buffer for each group of SRAMs, and each SRAM gets its own leaf buffer
# beside its two clock pins, which keeps the pin slew short. Every net is named apart from its driver, since a
# SPEF node name that is also an instance name is read as an instance pin.
proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc clock_buffer {name master_name input_net output_net location} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set early [odb::dbNet_create $block clk_core_early]
set root [clock_buffer clk_core_early_root sg13g2_buf_16 $core_clock $early [center [$core_clock getITerms]]]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $table_master} {
    set group tables
  } else {
    lassign [$iterm getAvgXY] - x y
    set group [expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $middle_x ? "east" : "west"}]
  }
  dict lappend groups $group $iterm
}

set group_buffers {}
dict for {group iterms} $groups {
  set group_net [odb::dbNet_create $block clk_core_sram_${group}_net]
  lappend group_buffers [clock_buffer clk_core_sram_$group sg13g2_buf_8 $early $group_net [center $iterms]]
  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [$iterm getInst] $iterm
  }
  dict for {inst pins} $macros {
    set leaf_name "clk_core_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    clock_buffer $leaf_name sg13g2_buf_8 $group_net $leaf_net [center $pins]
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
  }
}

$early setSigType CLOCK
dict for {group iterms} $groups {
  [$block findNet clk_core_sram_${group}_net] setSigType CLOCK
}
foreach inst [$block getInsts] {
  if {[string match clk_core_sram_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

# Long branch wires get repeaters before the branch is measured.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 800
detailed_placement -max_displacement {500 500}
estimate_parasitics -placement

# LEAD
set ::clock_tree_built 1
read_constraints
tune_sram_lead {estimate_parasitics -placement}
layout_step tree

# TIMING REPAIR
set timing_report $report_dir/6_cts_before_repair.txt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $timing_report

# Routed wires come out longer than the placement estimate, so slew and capacitance are repaired with margins.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
# Sign-off read hold 0.04 to 0.05 ns on a few paths after a 0.05 ns margin here, and an ECO's reroute moves
# neighbouring wires, so hold is repaired to 0.1 ns.
layout_step hold
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement -max_displacement {500 500}
check_placement -verbose
estimate_parasitics -placement

# REPORT
set timing_report $report_dir/6_cts_timing.txt
report_clock_skew > $timing_report
report_tns -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
report_design_area >> $timing_report
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
save_checkpoint 6_cts.odb
