# The compact derivative's own first figures, against which its floorplan and layout checks judge
# utilization, within 2 points: standard cells without fill, decap and taps, plus the macros, over the core.
# Read by scripts/check_floorplan.tcl and scripts/check_layout.tcl when LMH_CHECK_SETTINGS names this file.
set check_placed_utilization 0.736   ;# first routed layout's placement: (857,562 + 2,272,778) / 4,255,873 um2
set check_routed_utilization 75.61  ;# first routed layout: (944,956 + 2,272,778) / 4,255,873 um2
