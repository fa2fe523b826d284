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

# TIMING REPAIR
set timing_report $report_dir/6_cts_before_repair.txt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $timing_report

repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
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
