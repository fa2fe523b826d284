read_db $::env(LMH_CASE_IN)

# One VDD strap on TopMetal2 across the middle of the die, where the chip's own straps belong.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VDD]
set die [$block getDieArea]
set width [ord::microns_to_dbu 5.0]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax] STRIPE
puts "CASE TopMetal2 strap on VDD at x [ord::dbu_to_microns $x] um"
write_db $::env(LMH_CASE_OUT)
