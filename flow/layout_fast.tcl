# Layout settings of the faster grade: the base's outline, pins, grid and feed points, with the compact
# derivative's corners, repair margins and spare cells.
source [file join [file dirname [info script]] layout_settings.tcl]
source [file join [file dirname [info script]] layout_shared.tcl]

# SPARE CELLS
# The band between the bank rows is about 1,210 um tall here, so seven grid rows (173 um apart) on 240 um columns
# keep every point within about 148 um of a cluster, the derivative's figure. Each bank's cluster stands beside its
# loop, where a fix to the add, the clamp or a flag term would be made.
set spare_pitch 240.0
set spare_grid_rows 7
# The two west columns' points on the coordinate tables stand at the tables' outer edges instead of being
# dropped: without them a clock buffer of the lookup's write-data gate just above table a stood 164.6 um from the
# nearest cluster (3a3dc45's layout).
set spare_table_edge 1
set spare_reach 160.0
set spare_channel_reach 245.0
set spare_units {regs u_regs. ingest u_ingest. readout u_readout.}
set spare_loop_banks {0 1 2 3 4 5 6 7}

# The grade splits the floor flag into a register a bank, so the spare flops take their clock from another
# ungated clk_core register.
set spare_flop_reference u_control.clear_chosen_reg

# PINS
# The grade's abstract takes the base's place, so every pin keeps the base's layer and shape (release 1.0's routed
# database, make pin-places).
set pin_places_file [file join [file dirname [info script]] lmh_pin_places.tsv]
