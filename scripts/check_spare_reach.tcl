source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(LMH_LAYOUT_SETTINGS)] && $::env(LMH_LAYOUT_SETTINGS) ne ""} {
  source $::env(LMH_LAYOUT_SETTINGS)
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
proc finish {} {
  if {$::failures} {
    puts "CHECK SPARE REACH FAIL ($::failures)"
    exit 1
  }
  puts "CHECK SPARE REACH PASS"
  exit 0
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# INPUTS
foreach name {CHECK_DB CHECK_SPARES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result input 0 "$name names no readable file"
    finish
  }
}
if {![info exists spare_reach] || ![info exists spare_channel_reach]} {
  result input 0 "no spare reach in the settings: LMH_LAYOUT_SETTINGS names none"
  finish
}

# INSERTION LIST
set spare_name {^spare_(.+)_([a-z0-9]+)_([0-9]+)$}
set cluster_of [dict create]
set list_file [open $::env(CHECK_SPARES)]
set lines [split [string trimright [read $list_file] \n] \n]
close $list_file
if {[lindex $lines 0] ne "instance\tmaster\tx\ty\torient\tties"} {
  result list 0 "$::env(CHECK_SPARES): header is not instance, master, x, y, orient, ties"
  finish
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {[llength $fields] != 6 || ![regexp $spare_name $name - cluster] || [dict exists $cluster_of $name]} {
    result list 0 "$::env(CHECK_SPARES) line $number: cannot read '$line'"
    finish
  }
  dict set cluster_of $name $cluster
}
set listed_clusters [lsort -unique [dict values $cluster_of]]
if {[llength $listed_clusters] == 0} {
  result list 0 "$::env(CHECK_SPARES) lists no spare"
  finish
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLUSTER CENTRES
# The mean of the centres of a cluster's cells as placed, not the point the cluster was aimed at.
set sums [dict create]
dict for {name cluster} $cluster_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0 0 0}}] x y count
  dict set sums $cluster [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}] [incr count]]
}
set centres {}
set empty {}
foreach cluster $listed_clusters {
  if {![dict exists $sums $cluster]} {
    lappend empty $cluster
    continue
  }
  lassign [dict get $sums $cluster] x y count
  lappend centres $cluster [expr {$x / $count}] [expr {$y / $count}]
}

# CHANNEL
# Between the top of table b and the bottom of table a, over the tables' width.
set tables {}
foreach name {u_lookup.u_table_a.u_macro u_lookup.u_table_b.u_macro} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result channel 0 "$name is not on the database"
    finish
  }
  lappend tables [$inst getBBox]
}
lassign $tables table_a table_b
set channel [list [expr {min([$table_a xMin], [$table_b xMin])}] [$table_b yMax] \
  [expr {max([$table_a xMax], [$table_b xMax])}] [$table_a yMin]]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
if {$channel_y1 <= $channel_y0} {
  result channel 0 "table a does not stand above table b"
  finish
}

proc nearest {x y} {
  global centres
  set best_distance Inf
  set best ""
  foreach {cluster cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  return [list $best_distance $best]
}

# CELLS
# Placed standard cells, without spares, fill, decap and macros.
set limits [dict create band [expr {$spare_reach * $dbu}] channel [expr {$spare_channel_reach * $dbu}]]
set checked 0
set unplaced {}
set over {}
set worst [dict create band {0 {} {}} channel {0 {} {}}]
set counts [dict create band 0 channel 0]
set over_counts [dict create band 0 channel 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]
      || [dict exists $cluster_of $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set area [expr {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $channel_y0 && $y <= $channel_y1 ? "channel" : "band"}]
  lassign [nearest $x $y] distance cluster
  incr checked
  dict incr counts $area
  if {$distance > [lindex [dict get $worst $area] 0]} {
    dict set worst $area [list $distance $name $cluster]
  }
  if {$distance > [dict get $limits $area]} {
    dict incr over_counts $area
    lappend over [list $distance $name $cluster $x $y [dict get $limits $area]]
  }
}

# RESULTS
set cluster_count [expr {[llength $centres] / 3}]
result clusters [expr {$cluster_count > 0 && [llength $empty] == 0}] \
  "$cluster_count cluster centres from [llength $listed_clusters] listed clusters[expr {[llength $empty] ? ", no cell of $empty" : ""}]"
result cells [expr {$checked > 0 && [llength $unplaced] == 0}] \
  "$checked cells checked, [llength $unplaced] unplaced[expr {[llength $unplaced] ? " ([lrange $unplaced 0 9])" : ""}]"
foreach {area where} {band outside channel in} {
  lassign [dict get $worst $area] distance name cluster
  set count [dict get $counts $area]
  set worst_text [expr {$count ? [format "worst %.2f um (%s to %s)" [um $distance] $name $cluster] : "no cell"}]
  puts [format "INFO %s the channel: %d cells, limit %.1f um, %s, %d over" $where $count \
    [um [dict get $limits $area]] $worst_text [dict get $over_counts $area]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $entry distance name cluster x y limit
  result reach 0 [format "%s at (%.2f, %.2f) um is %.2f um from cluster %s, over %.1f um" \
    $name [um $x] [um $y] [um $distance] $cluster [um $limit]]
}
if {[llength $over] > 20} {
  result reach 0 "[expr {[llength $over] - 20}] more cells over reach"
}
if {[llength $over] == 0} {
  result reach 1 [format "every cell within %.1f um of a cluster centre, %.1f um in the channel" \
    $spare_reach $spare_channel_reach]
}
puts "SPARE REACH $checked cells checked, $cluster_count clusters"
finish
