read_db $::env(LMH_CASE_IN)
set block [ord::get_db_block]

# Every cell of one cluster goes, as if it had never been inserted. Its tie nets stay, unconnected, and lose
# dont_touch, which would refuse the disconnection.
set cluster $::env(LMH_CASE_CLUSTER)
set removed 0
set x 0.0
set y 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] - name] || $name ne $cluster} continue
  set box [$inst getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "no cell of cluster $cluster"
}
set dbu [$block getDefUnits]
puts [format "CASE cluster %s: %d cells removed around (%.2f, %.2f) um" $cluster $removed \
  [expr {$x / $removed / $dbu}] [expr {$y / $removed / $dbu}]]
write_db $::env(LMH_CASE_OUT)
