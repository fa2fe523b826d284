source [file dirname [info script]]/common.tcl

# READ
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints

# NETLIST
# ABC's buffers go, and repair_design buffers again from placed wires. Ties are shared out after the first placement.
remove_buffers

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set bank_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set row_width [expr {4 * $bank_width + 2 * $bank_gap + $corridor}]

# The die is exactly 3:2. Rows start on a multiple of their height, and the north margin takes the rounding.
# The frozen outline is used as it stands; the estimate from the synthesized area is only printed beside it.
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_width [expr {($core_margin + sqrt($core_margin ** 2 + 4 * $die_aspect * $core_area)) / 2}]
set core_width [expr {max($core_width, $row_width + 2 * $row_end_min)}]
puts [format "OUTLINE estimate from synthesis: core %.2f um wide (%d sites)" $core_width [expr {int(ceil($core_width / 0.48))}]]
set sites $frozen_core_sites
if {$sites * 0.48 < $row_width + 2 * $row_end_min} {
  error "the frozen core ([expr {$sites * 0.48}] um) is narrower than the bank rows and their ends"
}
set core_width [expr {$sites * 0.48}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$die_width / $die_aspect}]
set core_bottom [expr {ceil($core_margin / 3.78) * 3.78}]
set rows [expr {int(floor(($die_height - $core_margin - $core_bottom) / 3.78))}]
set core_height [expr {$rows * 3.78}]
puts [format "OUTLINE cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom [expr {$core_margin + $core_width}] [expr {$core_bottom + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# BANKS
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row_x [expr {$core_llx + floor(($core_width - $row_width) / 2 / 0.48) * 0.48}]

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "bank macro [$inst getName] has no bank index in its name"
    }
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

proc place_row {banks order y orientation} {
  global row_x bank_width bank_gap corridor
  set x $row_x
  foreach index $order {
    place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + $bank_width + ($index == [lindex $order 1] ? $corridor : $bank_gap)}]
  }
}
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
place_row $banks $north_banks [expr {$core_ury - $bank_height}] R0
place_row $banks $south_banks $core_lly MX

# COORDINATE TABLES
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_master} {
    lappend tables $inst
  }
}
set table_a [lsearch -inline -glob [lmap inst $tables { $inst getName }] *u_table_a*]
set table_b [lsearch -inline -glob [lmap inst $tables { $inst getName }] *u_table_b*]
if {[llength $tables] != 2 || $table_a eq "" || $table_b eq ""} {
  error "expected coordinate tables A and B, found [lmap inst $tables { $inst getName }]"
}
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set channel_middle [expr {($core_lly + $core_ury) / 2}]
set table_x [expr {$core_llx + $table_west}]
set upper_y [expr {round(($channel_middle + $table_space / 2) / $track_pitch_y) * $track_pitch_y}]
set lower_y [expr {round(($channel_middle - $table_space / 2 - $table_height) / $track_pitch_y) * $track_pitch_y}]
place_macro -macro_name $table_a -orientation R0 -exact -location [list $table_x $upper_y]
place_macro -macro_name $table_b -orientation MX -exact -location [list $table_x $lower_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
proc micron_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
proc keep_out {llx lly urx ury} {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
}

# Bank gaps, the corridor and the row ends take no cells: they open onto the channel only and would choke its routing.
foreach order [list $north_banks $south_banks] {
  set boxes [lmap index $order { micron_box [dict get $banks $index] }]
  lassign [lindex $boxes 0] - lly - ury
  keep_out $core_llx $lly [lindex $boxes 0 0] $ury
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    keep_out [lindex $boxes [expr {$i - 1}] 2] $lly [lindex $boxes $i 0] $ury
  }
  keep_out [lindex $boxes end 2] $lly $core_urx $ury
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [micron_box $inst] llx lly urx ury
    keep_out [expr {max($core_llx, $llx - $macro_halo)}] [expr {max($core_lly, $lly - $macro_halo)}] \
      [expr {min($core_urx, $urx + $macro_halo)}] [expr {min($core_ury, $ury + $macro_halo)}]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Event pins face the coordinate tables on the west edge, readout pins the channel on the east edge,
# and every other pin enters through the corridor in the north bank row.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south_top [$core yMin]
set north_bottom [$core yMax]
set table_bottom [$core yMax]
set table_top [$core yMin]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $bank_master} {
    if {[$box yMin] > $middle} {
      lappend north [list [$box xMin] [$box xMax]]
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  } elseif {$name eq $table_master} {
    set table_bottom [expr {min($table_bottom, [$box yMin])}]
    set table_top [expr {max($table_top, [$box yMax])}]
  }
}
set corridor_west 0
set corridor_east 0
set north [lsort -integer -index 0 $north]
for {set i 1} {$i < [llength $north]} {incr i} {
  set west [lindex $north [expr {$i - 1}] 1]
  set east [lindex $north $i 0]
  if {$east - $west > $corridor_east - $corridor_west} {
    set corridor_west $west
    set corridor_east $east
  }
}

set event_pins [list ev_ready ev_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend event_pins "ev_data\[$bit\]"
}
set readout_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ro_* $name]} {
    lappend readout_pins $name
  } elseif {![string match ev_* $name]} {
    lappend north_pins $name
  }
}

set to_um {value { ord::dbu_to_microns $value }}
set_io_pin_constraint -pin_names $event_pins \
  -region left:[apply $to_um $table_bottom]-[apply $to_um $table_top]
set_io_pin_constraint -group -order -pin_names $event_pins
set_io_pin_constraint -pin_names $readout_pins \
  -region right:[apply $to_um $south_top]-[apply $to_um $north_bottom]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {[apply $to_um $corridor_west] + 1}]-[expr {[apply $to_um $corridor_east] - 1}]

place_io_pins

# REPORT
report_design_area
report_design_area > $report_dir/2_floorplan_area.txt
save_checkpoint 2_floorplan.odb
