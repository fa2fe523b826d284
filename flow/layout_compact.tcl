# Layout settings of the compact derivative: the base's settings, and what the second chip's slot changes.
source [file join [file dirname [info script]] layout_settings.tcl]
source [file join [file dirname [info script]] layout_shared.tcl]

# OUTLINE
# The second chip gives the block a slot of at most 2,900 x 1,500 um. The base's 10.08 um margins and its
# bank rows (4 x 685.49 um, two 10 um gaps and the 60 um corridor, 2,821.96 um) fit a core of 5,999 sites,
# 2,879.52 um, in a die 2,899.68 um wide; the die is 1,500.00 um tall, which gives 391 rows (1,477.98 um).
set slot_width 2900.0
set slot_height 1500.0
set frozen_core_sites 5999
set die_aspect [expr {2899.68 / 1500.0}]

# The coordinate tables keep the base's arrangement, one above the other at the west end with their pins facing,
# but 100 um apart instead of 50. At 50 um the strips above and below the tables narrow to 131 um, logic spills
# into them, and its nets cross the tables, where Metal2 to Metal4 are blocked and Metal5 runs east to west: the
# first global route overflowed by 2,015 after 50 iterations (runs, Compact derivative). At 100 um the route
# stage's global routes end without overflow.
set table_space 100.0

# OWN CHECKS
# The derivative's floorplan and layout checks judge the die against the slot, and utilization against the
# derivative's own first placed and routed figures, within 2 points.
set check_slot [list $slot_width $slot_height]

# SPARE CELLS
# Clusters stand on a grid of 240 um columns and four rows across the band (174 um apart), so that no point
# outside the channel between the tables is more than 150 um from one. The reach that the own check holds
# allows 10 um for the clusters' legal places; cells in the channel, which has no cluster, are within 245 um
# of those at its ends (runs, Compact derivative).
set spare_pitch 240.0
set spare_grid_rows 4
set spare_reach 160.0
set spare_channel_reach 245.0
set spare_units {
  bank0 {gen_bank\[0\].u_bank.} bank1 {gen_bank\[1\].u_bank.} bank2 {gen_bank\[2\].u_bank.}
  bank3 {gen_bank\[3\].u_bank.} bank4 {gen_bank\[4\].u_bank.} bank5 {gen_bank\[5\].u_bank.}
  bank6 {gen_bank\[6\].u_bank.} bank7 {gen_bank\[7\].u_bank.}
  regs u_regs. ingest u_ingest. readout u_readout.
}
