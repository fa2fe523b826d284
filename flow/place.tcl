source [file dirname [info script]]/common.tcl
load_checkpoint 4_pdn.odb

# PORT BUFFERS
buffer_ports

# FIRST PLACEMENT
# Placed without the pins, the logic then leads the pin placer and the tie sharing below.
global_placement -skip_io -density $place_density

# TIE CELLS
# Synthesis leaves one tie of each kind per unit. Loads within reach of each other share a tie, up to the fanout
# limit of 8, where the stock repair would give each of the 7,000 tied pins (mostly RESET_B) a tie of its own.
proc share_ties {master_name port_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu 60]
  set band [ord::microns_to_dbu 15.12]
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend ties $inst
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]

  set groups {}
  set group {}
  foreach load $loads {
    lassign $load - - x y
    if {[llength $group] == 8 || ([llength $group] > 0
        && abs($x - [lindex $group 0 2]) + abs($y - [lindex $group 0 3]) > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  set count 0
  foreach group $groups {
    incr count
    set tie [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_${count}_net]
    [$tie findITerm $port_name] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 4]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
  }

  foreach inst $ties {
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "TIES [llength $loads] loads of $master_name share $count ties"
}
share_ties [lindex $tie_high 0] [lindex $tie_high 1] tie_high
share_ties [lindex $tie_low 0] [lindex $tie_low 1] tie_low
global_connect

# PINS
# Each pin stays inside the edge range set at the floorplan.
place_io_pins

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design

# SRAM PIN BUFFERS
# An SRAM output allows 64 fF and an input 0.595 ns of slew at the slow corner, far below a cell's limits. The
# repair above buffers a long wire next to its far end, and the routed wires came out longer than the placement
# estimate: two read-data outputs extracted at 68.4 and 66.8 fF (250 to 260 um to the buffer; first whole run),
# and a table data input at 0.659 ns (second whole run). Each SRAM signal pin therefore gets a buffer of its
# own just outside the macro's halo, on a net that no later repair may lengthen: an output drives it, an input
# is driven by it. Tied pins and the clock pins are left alone.
set sram_pin_masters [dict create output sg13g2_buf_4 input sg13g2_buf_2]
set sram_buffers [dict create output 0 input 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isOutputSignal]} {
      set direction output
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    } elseif {[$iterm isInputSignal]} {
      set direction input
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    } else {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set below [ord::microns_to_dbu [expr {$macro_halo + 3.78 + 0.5}]]
    set above [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $below : [$box yMax] + $above}]
    dict incr sram_buffers $direction
    set name "sram_${direction}_[dict get $sram_buffers $direction]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [dict get $sram_pin_masters $direction]] $name]
    set pin_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    if {$direction eq "output"} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_nets ${name}_net]
  }
}
puts "SRAM PINS [dict get $sram_buffers output] outputs and [dict get $sram_buffers input] inputs buffered at the macro edge"
global_connect

# DETAILED PLACEMENT
# Port buffers and ties pulled into the corridor must cross the full bank height (102 rows) to a legal row.
detailed_placement -max_displacement {500 500}
check_placement -verbose
estimate_parasitics -placement

# TIMING
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name sram_read -from [get_cells -filter "ref_name == $bank_master || ref_name == $table_master" *]
group_path -name sram_write -to [get_cells -filter "ref_name == $bank_master || ref_name == $table_master" *]

set timing_report $report_dir/5_place_timing.txt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $timing_report
report_design_area >> $timing_report
report_tns -digits 3
report_wns -digits 3

# CONSTRAINED
# Until the chains are stitched every scan input is open, and those endpoints alone may stay unconstrained.
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
check_setup -verbose -unconstrained_endpoints > $report_dir/5_place_unconstrained.txt
set unconstrained {}
set file [open $report_dir/5_place_unconstrained.txt]
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin] || (!$stitched && [string match */SCD $pin])} continue
  lappend unconstrained $pin
}
close $file

# SUPPLIES
set supplies_connected [expr {![catch {check_power_grid -net VDD}] && ![catch {check_power_grid -net VSS}]}]

if {[llength $unconstrained] > 0 || !$supplies_connected} {
  save_checkpoint 5_place-failed.odb
  if {!$supplies_connected} {
    error "a supply pin is not connected to the grid"
  }
  error "[llength $unconstrained] unconstrained endpoints after placement: [lrange $unconstrained 0 19]"
}
save_checkpoint 5_place.odb

# SHIFT MODE
# The shift constraints are read once on the saved design, so that the log check also sees their names.
read_sdc $shift_sdc
