read_db $::env(LMH_CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# One spare takes the next size of its cell, and another moves ten sites east; both keep dont_touch and FIRM.
set resized [$block findInst $::env(LMH_CASE_RESIZED)]
set master [[$resized getMaster] getName]
set stem [regsub {_[0-9]+$} $master ""]
foreach size {1 2 4 8 16} {
  set other [$db findMaster ${stem}_$size]
  if {$other ne "NULL" && "${stem}_$size" ne $master} break
}
$resized setDoNotTouch 0
$resized swapMaster $other
$resized setDoNotTouch 1
puts "CASE [$resized getName] resized from $master to [[$resized getMaster] getName]"

set moved [$block findInst $::env(LMH_CASE_MOVED)]
lassign [$moved getLocation] x y
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * [ord::microns_to_dbu 0.48]}] $y
$moved setPlacementStatus FIRM
$moved setDoNotTouch 1
puts "CASE [$moved getName] moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$moved getLocation] 0]] um"
write_db $::env(LMH_CASE_OUT)
