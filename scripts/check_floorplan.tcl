source [file join [file dirname [info script]] .. flow settings.tcl]
# A derivative's layout settings (LMH_LAYOUT_SETTINGS) set check_slot, and its check settings
# (LMH_CHECK_SETTINGS) its own first placed utilization.
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
} else {
  source [file join [file dirname [info script]] .. flow layout_settings.tcl]
}
if {[info exists ::env(LMH_CHECK_SETTINGS)] && $::env(LMH_CHECK_SETTINGS) ne ""} {
  source $::env(LMH_CHECK_SETTINGS)
}

# SPECIFICATION
set spec_utilization 0.53
set spec_aspect 1.5
set spec_gap 10.0
set spec_corridor 60.0
set spec_row_end 10.0
set placed_utilization_range {0.45 0.55}  ;# before the clock tree and timing repair
if {[info exists check_placed_utilization]} {
  set placed_utilization_range [list [expr {$check_placed_utilization - 0.02}] [expr {$check_placed_utilization + 0.02}]]
}
set spec_top_layer Metal5

set failures 0
proc result {item ok message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# SETTINGS
if {[info exists check_slot]} {
  result settings [expr {$bank_gap == $spec_gap && $corridor == $spec_corridor}] \
    "outline from the slot [join $check_slot { x }] um, gap $bank_gap um, corridor $corridor um"
} else {
  result settings [expr {$target_utilization == $spec_utilization && $die_aspect == $spec_aspect \
    && $bank_gap == $spec_gap && $corridor == $spec_corridor}] \
    "utilization $target_utilization, aspect $die_aspect, gap $bank_gap um, corridor $corridor um"
}
result settings [expr {[lindex [split $routing_layers -] end] eq $spec_top_layer}] "signal layers $routing_layers"

# OUTLINE
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {[info exists check_slot]} {
  lassign $check_slot slot_width slot_height
  result slot [expr {$die_x1 - $die_x0 <= $slot_width && $die_y1 - $die_y0 <= $slot_height}] \
    [format "die %.2f x %.2f um, slot %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    $slot_width $slot_height]
} else {
  result aspect [expr {abs($aspect - $spec_aspect) < 1e-4}] [format "die %.2f x %.2f um, %.4f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
}

set cell_area 0.0
set macro_area 0.0
set banks {}
set tables {}
set cells {}
set plain_flops {}
set scan_flops 0
set open_enables 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq $bank_master} {
      lappend banks $inst
    } elseif {$name eq $table_master} {
      lappend tables $inst
    }
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} \
    || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr open_enables
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $placed_utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
  "(%.0f + %.0f) / %.0f um2 = %.1f%%, placed range %.0f to %.0f%%" \
  $cell_area $macro_area $core_area [expr {$utilization * 100}] [expr {$low * 100}] [expr {$high * 100}]]

# MACROS
result macros [expr {[llength $banks] == 8 && [llength $tables] == 2}] \
  "[llength $banks] banks, [llength $tables] coordinate tables"
set macros [concat $banks $tables]
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set legal [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 \
    && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
      set legal 0
    }
  }
  result macro $legal "[$inst getName] at $box, [$inst getPlacementStatus]"
}

# Pins lie on the macro's south edge in its own frame: R0 faces them south, MX north.
set north {}
set south {}
foreach inst $banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$y0 > $core_middle} {
    lappend north [list $x0 $x1 $y0 $y1 $inst]
    set wanted R0
  } else {
    lappend south [list $x0 $x1 $y0 $y1 $inst]
    set wanted MX
  }
  result orientation [expr {[$inst getOrient] eq $wanted}] "[$inst getName] [$inst getOrient], wanted $wanted"
}
set tables [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $tables]
if {[llength $tables] == 2} {
  lassign $tables lower upper
  result orientation [expr {[$upper getOrient] eq "R0"}] "[$upper getName] [$upper getOrient], wanted R0"
  result orientation [expr {[$lower getOrient] eq "MX"}] "[$lower getName] [$lower getOrient], wanted MX"
  set stacked [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin] \
    && [um [[$upper getBBox] xMin]] < $core_x0 + ($core_x1 - $core_x0) / 4}]
  result tables $stacked "coordinate tables stacked at the west end of the channel"
}

# ROWS AND KEEP-OUTS
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
proc covered {region blockages} {
  lassign $region x0 y0 x1 y1
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
      return 1
    }
  }
  return 0
}
set keep_outs {}
foreach row [list north south] {
  set sorted [lsort -real -index 0 [set $row]]
  result rows [expr {[llength $sorted] == 4}] "$row row holds [llength $sorted] banks"
  if {[llength $sorted] != 4} continue
  set gaps {}
  for {set i 1} {$i < 4} {incr i} {
    set west [lindex $sorted [expr {$i - 1}]]
    set east [lindex $sorted $i]
    lappend gaps [expr {[lindex $east 0] - [lindex $west 1]}]
    lappend keep_outs [list [lindex $west 1] [lindex $west 2] [lindex $east 0] [lindex $west 3]]
  }
  set gaps [lmap gap $gaps { format %.2f $gap }]
  set widths [list $spec_gap $spec_corridor $spec_gap]
  set ok 1
  foreach gap $gaps width $widths {
    if {abs($gap - $width) > 0.01} {
      set ok 0
    }
  }
  result gaps $ok "$row row gaps $gaps um, wanted $widths"
  set west_end [expr {[lindex $sorted 0 0] - $core_x0}]
  set east_end [expr {$core_x1 - [lindex $sorted end 1]}]
  result row_ends [expr {$west_end >= $spec_row_end && $east_end >= $spec_row_end}] \
    [format "$row row ends %.2f and %.2f um" $west_end $east_end]
}
set intruders 0
foreach region $keep_outs {
  result keep_out [covered $region $blockages] "placement blockage over [lmap value $region { format %.2f $value }]"
}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach region $keep_outs {
    if {[overlap $box $region]} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells inside bank gaps or the corridor"

# PINS
set corridor_box [lindex $keep_outs 1]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  if {[string match ev_* $name]} {
    set ok [expr {abs($x0 - $die_x0) < 0.01}]
  } elseif {[string match ro_* $name]} {
    set ok [expr {abs($x1 - $die_x1) < 0.01}]
  } else {
    set middle [expr {($x0 + $x1) / 2}]
    set ok [expr {abs($y1 - $die_y1) < 0.01 && $middle > [lindex $corridor_box 0] && $middle < [lindex $corridor_box 2]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4}} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] "ev_* west, ro_* east, others north in the corridor; off side: [lrange $misplaced 0 9]"

# SCAN
result scan [expr {[llength $plain_flops] == 0 && $scan_flops > 0 && $open_enables == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4], $open_enables open scan enables"
if {$stitched == 0} {
  puts "NOTE chains: not stitched yet, so chain order and ends are not judged"
}

# LAYERS
set top_index [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr high
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_index} {
        incr high
      }
    }
  }
}
result layers [expr {$high == 0}] "$high shapes above $spec_top_layer on signal nets or on TopMetal2"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
