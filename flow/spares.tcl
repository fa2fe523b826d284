# Spare clusters, placed after global placement and before the chains are stitched. The settings name the mix,
# the grid and the units that get a cluster of their own (flow/layout_compact.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set core [$block getCoreArea]

# KEEP-OUTS
# Macros with their halos, placement blockages, and the channel between the coordinate tables.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set table_a [[$block findInst u_lookup.u_table_a.u_macro] getBBox]
set table_b [[$block findInst u_lookup.u_table_b.u_macro] getBBox]
set channel [list [$table_b xMin] [$table_b yMax] [$table_b xMax] [$table_a yMin]]
lappend keep_outs $channel

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ROWS
# Row segments by their bottom edge, for a legal place and the row's orientation.
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc free_box {box} {
  global keep_outs spare_boxes
  foreach other [concat $keep_outs $spare_boxes] {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

# A cluster is laid out as rows of cells no wider than the cluster width, centred on its point. Places are
# tried outward from the point, nearest first, up to 300 um, until all of its rows fit on free row segments.
proc cluster_layout {x y widths} {
  global spare_cluster_width row_height site_width row_segments core
  set limit [ord::microns_to_dbu $spare_cluster_width]
  set lines {}
  set line {}
  set line_width 0
  foreach width $widths {
    if {$line_width + $width > $limit && [llength $line] > 0} {
      lappend lines $line
      set line {}
      set line_width 0
    }
    lappend line $width
    incr line_width $width
  }
  lappend lines $line

  set offsets {}
  set radius [ord::microns_to_dbu 300]
  for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx [expr {$limit / 2}]} {
    for {set dy [expr {-$radius / $row_height}]} {$dy <= $radius / $row_height} {incr dy} {
      set distance [expr {hypot($dx, $dy * $row_height)}]
      if {$distance <= $radius} {
        lappend offsets [list $distance $dx $dy]
      }
    }
  }
  set first_row [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset - dx dy
    set places {}
    set bottom [expr {$first_row + ($dy - [llength $lines] / 2) * $row_height}]
    foreach line $lines {
      set width 0
      foreach cell $line { incr width $cell }
      set left [expr {[$core xMin] + (($x + $dx - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
      set orient ""
      if {[dict exists $row_segments $bottom]} {
        foreach segment [dict get $row_segments $bottom] {
          lassign $segment x0 x1 row_orient
          if {$x0 <= $left && $left + $width <= $x1} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq "" || ![free_box $box]} {
        set places {}
        break
      }
      lappend places [list $left $bottom $orient $line]
      incr bottom $row_height
    }
    if {[llength $places] > 0} {
      return $places
    }
  }
  return {}
}

# CLUSTER POINTS
# The grid spans the core between the bank rows' halos, the settings' rows on its pitch; points in the channel
# are dropped, and so are points on a table unless the settings set spare_table_edge, which moves them to the
# table's nearer edge. Two more stand at the channel's ends, and one beside each named unit's cells.
set band_bottom 0
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![string match *gen_bank* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
}
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $spare_grid_rows} {incr row} {
    set x [expr {[$core xMin] + $pitch * $column + $pitch / 2}]
    set y [expr {$band_bottom + ($band_top - $band_bottom) * (2 * $row + 1) / (2 * $spare_grid_rows)}]
    set point [list $x $y $x $y]
    set dropped 0
    foreach table [list $table_a $table_b] {
      if {[overlaps $point [list [$table xMin] [$table yMin] [$table xMax] [$table yMax]]]} {
        if {[info exists spare_table_edge] && $spare_table_edge} {
          # The point moves to the table's nearer top or bottom edge, outside its halo; one that lands in the
          # channel is dropped below.
          set halo [ord::microns_to_dbu $macro_halo]
          if {[$table yMax] - $y < $y - [$table yMin]} {
            set y [expr {[$table yMax] + $halo}]
          } else {
            set y [expr {[$table yMin] - $halo}]
          }
          set point [list $x $y $x $y]
        } else {
          set dropped 1
        }
      }
    }
    if {[overlaps $point $channel]} {
      set dropped 1
    }
    if {!$dropped} {
      lappend points [format "g%02d%d" $column $row] grid $x $y
    }
  }
}
set channel_y [expr {([lindex $channel 1] + [lindex $channel 3]) / 2}]
lappend points channel_west channel [expr {([$core xMin] + [lindex $channel 0]) / 2}] $channel_y
lappend points channel_east channel [expr {[lindex $channel 2] + [ord::microns_to_dbu $spare_cluster_width]}] $channel_y

proc unit_point {name prefixes} {
  global block
  set count 0
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set found 0
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        set found 1
      }
    }
    if {!$found} continue
    lassign [$inst getLocation] left bottom
    incr x $left
    incr y $bottom
    incr count
  }
  if {$count == 0} {
    error "spares: no cell of $name starts with [join $prefixes { or }]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach {name prefix} $spare_units {
  lappend points $name unit {*}[unit_point $name [list $prefix]]
}

# The loop's gates lose their names in synthesis, so a bank's loop is found from its forward and write data
# registers, which stand at either end of it.
if {[info exists spare_loop_banks]} {
  foreach bank $spare_loop_banks {
    set unit "gen_bank\\\[$bank\\\].u_bank."
    set prefixes [list "${unit}forward_one\\\[" "${unit}u_sram.write_data\\\["]
    lappend points bank$bank loop {*}[unit_point bank$bank $prefixes]
  }
}

# TIE NETS
# Each cluster's tied inputs share its ties, up to the fanout limit of 8.
proc tie_net {cluster kind} {
  global block db spare_ties spare_instances tie_high tie_low
  set key $cluster/$kind
  if {[dict exists $spare_ties $key]} {
    lassign [dict get $spare_ties $key] net loads
    if {$loads < 8} {
      dict set spare_ties $key [list $net [expr {$loads + 1}]]
      return $net
    }
  }
  set count [llength [lsearch -all -glob $spare_instances "spare_${cluster}_$kind*"]]
  set name spare_${cluster}_${kind}_$count
  lassign [expr {$kind eq "tiehi" ? $tie_high : $tie_low}] master port
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $port] connect $net
  lappend spare_instances $name
  dict set spare_ties $key [list $net 1]
  return $net
}

# INSERT
set clock_net [[[$block findInst $spare_flop_reference] findITerm CLK] getNet]
set spare_boxes {}
set spare_instances {}
set spare_ties [dict create]
set cluster_report [open $build_dir/spare_clusters.tsv w]
puts $cluster_report "cluster\tkind\tx\ty"
set flop_master $spare_flop_master
foreach {cluster kind x y} $points {
  set cells {}
  foreach {master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master
    }
  }

  # Inputs and ties
  set instances {}
  foreach master $cells {
    set kind_name [dict get $spare_kinds $master]
    set count [llength [lsearch -all -glob $spare_instances "spare_${cluster}_${kind_name}_*"]]
    set name spare_${cluster}_${kind_name}_$count
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend spare_instances $name
    lappend instances $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$master eq $flop_master} {
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect [tie_net $cluster tiehi] }
          D { $iterm connect [tie_net $cluster tielo] }
        }
      } elseif {[dict get $spare_kinds $master] ne "diode"} {
        $iterm connect [tie_net $cluster tielo]
      }
    }
  }
  foreach name [lsearch -all -inline -glob $spare_instances "spare_${cluster}_tie*"] {
    lappend instances [$block findInst $name]
  }

  # Place
  set widths [lmap inst $instances { [$inst getMaster] getWidth }]
  set places [cluster_layout $x $y $widths]
  if {[llength $places] == 0} {
    error "spares: no free place for cluster $cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  set index 0
  foreach place $places {
    lassign $place left bottom orient line
    lappend spare_boxes [list $left $bottom [expr {$left + [::tcl::mathop::+ {*}$line]}] [expr {$bottom + $row_height}]]
    foreach width $line {
      set inst [lindex $instances $index]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left $width
      incr index
    }
  }
  puts $cluster_report [format "%s\t%s\t%.2f\t%.2f" $cluster $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $cluster_report

# The scan enable comes from the nearest flop's, so the stitcher and the repair treat spare flops like others.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flop_master && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
foreach name [lsearch -all -inline -glob $spare_instances "spare_*_flop_*"] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
}

global_connect

# PROTECT
# Gates, ties and tie nets are dont_touch; flops are only fixed, since a dont_touch flop stops the tree builder.
foreach name $spare_instances {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $flop_master} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie*_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# INSERTION LIST
set report [open $build_dir/spares.tsv w]
puts $report "instance\tmaster\tx\ty\torient\tties"
foreach name $spare_instances {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie*_net [$net getName]]} {
      lappend ties [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  puts $report [format "%s\t%s\t%d\t%d\t%s\t%s" $name [[$inst getMaster] getName] $x $y [$inst getOrient] [join $ties ,]]
}
close $report
puts "SPARES [llength $spare_instances] cells in [expr {[llength $points] / 4}] clusters"
