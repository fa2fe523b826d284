read_db $::env(LMH_CASE_IN)

# Bank 0 belongs to the north row, whose pins face south: turn it to face north in place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^gen_bank\\?\[0\\?\]\.} [$inst getName]]} {
    set bank $inst
  }
}
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "CASE [$bank getName] turned to [$bank getOrient] at [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }]"
write_db $::env(LMH_CASE_OUT)
