# FLOORPLAN
set target_utilization 0.53
set die_aspect 1.5
set cell_growth 1.35          ;# scan, clock tree and repair on top of the synthesized area
# The outline frozen at RTL freeze from the routed cell area (specification, Floorplan): 6253 sites give a
# core 3001.44 um wide, and the 3:2 die around it 3021.60 x 2014.40 um.
set frozen_core_sites 6253
set core_margin 10.08         ;# die edge to core, a multiple of the 0.48 um site
set row_end_min 10.0          ;# least core space west and east of a bank row
set bank_gap 10.0
set corridor 60.0
set north_banks {0 1 2 3}     ;# west to east, pins facing south
set south_banks {4 5 6 7}     ;# west to east, pins facing north
set table_west 60.0           ;# coordinate tables, from the west core edge
set table_space 50.0          ;# between the two tables, where their pins face
set macro_halo 6.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layers_vertical {Metal2 Metal4}

# POWER
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 2.2
set macro_strap_pitch 25.2

# PLACEMENT
set place_density 0.62
set routing_layers Metal2-Metal5

# REPAIR
set setup_repair_margin 0.05
set hold_repair_margin 0.1
set pclk_hold_uncertainty 1.15   ;# flow's own, 0.15 ns over the specification's (flow/common.tcl)
