read_db $::env(LMH_CASE_IN)

# The die grows 10.08 um north, past a 1,500 um slot; the core and everything in it stay where they are.
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [expr {[$die yMax] + [ord::microns_to_dbu 10.08]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $grown]
puts "CASE die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns $grown] um"
write_db $::env(LMH_CASE_OUT)
