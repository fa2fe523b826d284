read_db $::env(LMH_CASE_IN)

# ev_data[20] one Metal3 track north. The order along the edge is kept, so only its position tells.
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {ev_data[20]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 0.42]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x_min [expr {$y_min + $shift}] $x_max [expr {$y_max + $shift}]
puts "CASE ev_data\[20\] moved [ord::dbu_to_microns $shift] um north"
write_db $::env(LMH_CASE_OUT)
