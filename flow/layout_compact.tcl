# Layout settings of the compact derivative: the base's settings, and what the second chip's slot changes.
source [file join [file dirname [info script]] layout_settings.tcl]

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
# One cluster holds what a flag, a small count or compare, a decode or a mux fix needs, a buffer for a
# millimetre of wire, delay cells for hold, two scan flops and two antenna diodes (22 cells with the ties).
# Clusters stand on a grid of 240 um columns and four rows across the band (174 um apart), so that no point
# outside the channel between the tables is more than 150 um from one. The reach that the own check holds
# allows 10 um for the clusters' legal places; cells in the channel, which has no cluster, are within 245 um
# of those at its ends (runs, Compact derivative).
set spare_mix {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1
  sg13g2_mux2_1 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 2 sg13g2_sdfrbpq_1 2 sg13g2_antennanp 2
}
set spare_kinds {
  sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_2 inv sg13g2_a21oi_1 aoi21 sg13g2_o21ai_1 oai21
  sg13g2_xor2_1 xor2 sg13g2_mux2_1 mux2 sg13g2_buf_8 buf sg13g2_dlygate4sd3_1 delay sg13g2_sdfrbpq_1 flop
  sg13g2_antennanp diode
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flop_reference u_control.floored_reg   ;# an ungated clk_core register
set spare_pitch 240.0
set spare_grid_rows 4
set spare_cluster_width 36.0
set spare_reach 160.0
set spare_channel_reach 245.0
set spare_units {
  bank0 {gen_bank\[0\].u_bank.} bank1 {gen_bank\[1\].u_bank.} bank2 {gen_bank\[2\].u_bank.}
  bank3 {gen_bank\[3\].u_bank.} bank4 {gen_bank\[4\].u_bank.} bank5 {gen_bank\[5\].u_bank.}
  bank6 {gen_bank\[6\].u_bank.} bank7 {gen_bank\[7\].u_bank.}
  regs u_regs. ingest u_ingest. readout u_readout.
}

# CORNERS
# Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3), where the kit's own is revision
# 0.1.4 with wider pin capacitance ranges, and scales extracted capacitance alone by corner. Read with the kit's
# Liberty and nominal extraction at every corner, release 1.1's worst path came out +0.368 ns in the flow and
# +0.057 ns at sign-off. Repair and reports here read what sign-off reads.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_res_scale {slow 1.0 typ 1.0 fast 1.0}
set corner_cap_scale $extraction_cap_scale
# Read as sign-off reads it, a path repaired to the stock 0.05 ns can still lose a little to detailed routing.
set setup_repair_margin 0.1
# Scan paths from flop to flop kept 0.077 ns of hold at the route stage's global route after a 0.1 ns repair, and
# 0.049 ns at sign-off, under the specification's 0.05 ns, so the tree and route stages repair hold to 0.15 ns.
set hold_repair_margin 0.15
# The base holds pclk to 0.15 ns more hold uncertainty than the specification, because its flow read hold
# kinder than sign-off. Here the flow reads as sign-off does, and the extra hold sent twelve delay cells onto the
# paths from apb_sel and apb_enable to apb_slverr, shared with paths that needed them: apb_slverr missed setup by
# 0.150 ns at sign-off with 2.5 ns of hold slack left at the fast corner. The derivative takes the
# specification's 1.0 ns. The flow still reads input paths about 0.11 ns harsher than sign-off for setup, since
# its port delays refer to the mean register arrival with all three corners loaded.
set pclk_hold_uncertainty 1.0
