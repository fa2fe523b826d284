source [file join [file dirname [info script]] .. flow settings.tcl]
# A derivative's layout settings (LMH_LAYOUT_SETTINGS) set check_slot, and its check settings
# (LMH_CHECK_SETTINGS) its own first routed utilization.
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
}
if {[info exists ::env(LMH_CHECK_SETTINGS)] && $::env(LMH_CHECK_SETTINGS) ne ""} {
  source $::env(LMH_CHECK_SETTINGS)
}

# SPECIFICATION
set spec_utilization 53.0
set utilization_tolerance 2.0  ;# percentage points, on the routed design
set spec_aspect 1.5
set spec_top_layer Metal5
if {[info exists check_routed_utilization]} {
  set spec_utilization $check_routed_utilization
}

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

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {[info exists check_slot]} {
  lassign $check_slot slot_width slot_height
  result slot [expr {$die_width <= $slot_width && $die_height <= $slot_height}] \
    [format "die %.2f x %.2f um, slot %.2f x %.2f um" $die_width $die_height $slot_width $slot_height]
} else {
  result aspect [expr {abs($aspect - $spec_aspect) < 1e-3}] [format "die %.2f x %.2f um, %.4f, wanted %.1f" \
    $die_width $die_height $aspect $spec_aspect]
}

# UTILIZATION
# Standard cells without fill, decap and taps, plus the macros, over the core.
set cell_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $spec_utilization) <= $utilization_tolerance}] [format \
  "(%.0f + %.0f) / %.0f um2 = %.2f%%, wanted %.1f +- %.0f%% (%d fill cells left out)" \
  $cell_area $macro_area $core_area $utilization $spec_utilization $utilization_tolerance $fill_count]

# PIN SIDES AND ORDER
set event_order [list ev_ready ev_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend event_order "ev_data\[$bit\]"
}
set off_side {}
set event_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_side "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[string match ev_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
    dict set event_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[string match ro_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend off_side $name
  }
}
result pin_sides [expr {[llength $off_side] == 0}] \
  "ev_* west, ro_* east, the rest north; off side: [lrange $off_side 0 9]"

set positions [lmap name $event_order { expr {[dict exists $event_y $name] ? [dict get $event_y $name] : "none"} }]
set ordered [expr {"none" ni $positions}]
if {$ordered} {
  set rising [expr {[lindex $positions 1] > [lindex $positions 0]}]
  for {set i 1} {$i < [llength $positions]} {incr i} {
    set step [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    if {($rising && $step <= 0) || (!$rising && $step >= 0)} {
      set ordered 0
      puts "INFO order: [lindex $event_order $i] out of order"
    }
  }
}
result pin_order $ordered [format "event pins %s, ev_ready at y %.2f um, ev_data\[47\] at y %.2f um" \
  [expr {$ordered ? "in order ev_ready, ev_valid, ev_data\[0\] to \[47\]" : "out of order"}] \
  [um [lindex $positions 0]] [um [lindex $positions end]]]

# LAYERS
# No shape of the design may lie on TopMetal2 or its via, and no signal wire above Metal5.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
set chip_layers {TopMetal2 TopVia2}
set chip_shapes 0
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] in $chip_layers} {
            incr chip_shapes
          }
        }
      } elseif {[[$box getTechLayer] getName] in $chip_layers} {
        incr chip_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set kind [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {[$layer getName] in $chip_layers} {
        incr chip_shapes
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && ![$net isSpecial]} {
        incr high_wires
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $chip_layers} {
        incr chip_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $chip_layers} {
    incr chip_shapes
  }
}
result topmetal2 [expr {$chip_shapes == 0}] "$chip_shapes shapes on [join $chip_layers { or }]"
result signal_layers [expr {$high_wires == 0}] "$high_wires signal wire segments above $spec_top_layer"

if {$failures} {
  puts "CHECK LAYOUT FAIL ($failures)"
  exit 1
}
puts "CHECK LAYOUT PASS"
