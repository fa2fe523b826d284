# Every signal pin's layer and box on a routed database, one line a pin, for a layout that keeps those pins.
read_db $::env(PIN_PLACES_DB)
set block [ord::get_db_block]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "FAIL pin places: [$bterm getName] has [llength $bpins] pins or more than one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend rows [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {[llength $rows] == 0} {
  puts "FAIL pin places: no signal pins in $::env(PIN_PLACES_DB)"
  exit 1
}

set out [open $::env(PIN_PLACES_OUT) w]
puts $out "# Written by scripts/pin_places.tcl (make pin-places) from the base's routed database: pin, layer, box in um"
foreach row [lsort $rows] {
  puts $out $row
}
close $out
puts "PIN PLACES [llength $rows] pins written to $::env(PIN_PLACES_OUT)"
