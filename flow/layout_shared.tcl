# CORNERS
# Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3), where the kit's own is revision
# 0.1.4 with wider pin capacitance ranges, and scales extracted capacitance alone by corner. Read with the kit's
# Liberty and nominal extraction at every corner, release 1.1's worst path came out +0.368 ns in the flow and
# +0.057 ns at sign-off. Repair and reports here read what sign-off reads.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_res_scale {slow 1.0 typ 1.0 fast 1.0}
set corner_cap_scale $extraction_cap_scale

# REPAIR
# Read as sign-off reads it, a path repaired to the stock 0.05 ns can still lose a little to detailed routing.
set setup_repair_margin 0.1
# Scan paths from flop to flop kept 0.077 ns of hold at the route stage's global route after a 0.1 ns repair, and
# 0.049 ns at sign-off, under the specification's 0.05 ns, so the tree and route stages repair hold to 0.15 ns.
set hold_repair_margin 0.15
# The base holds pclk to 0.15 ns more hold uncertainty than the specification, because its flow read hold
# kinder than sign-off. Here the flow reads as sign-off does, and the extra hold sent twelve delay cells onto the
# paths from apb_sel and apb_enable to apb_slverr, shared with paths that needed them: apb_slverr missed setup by
# 0.150 ns at sign-off with 2.5 ns of hold slack left at the fast corner. These layouts take the
# specification's 1.0 ns. The flow's stages read the constraints before the parasitics, so their port delays
# refer to a register chosen on delays without wires, and port paths read tens of ps off sign-off's, either way.
set pclk_hold_uncertainty 1.0

# SPARE CELLS
# One cluster holds what a flag, a small count or compare, a decode or a mux fix needs, a buffer for a
# millimetre of wire, delay cells for hold, two scan flops and two antenna diodes (22 cells with the ties).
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
set spare_cluster_width 36.0
