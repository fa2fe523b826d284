include = ["signoff/lmh.limits.toml", "signoff/lmh.feed.toml", "signoff/lmh.common.toml"]
name = "lmh-$variant"
design = "build/lmh-eco/src/design.json"

[vars]
variant = "eco"

[files]
synth = "build/lmh-eco/1_synth.v"
odb = "build/lmh-eco/9_eco.odb"
gds = "build/lmh-eco/9_eco.gds"

[frozen]
start = "build/lmh/8_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_control.floored_reg"]
reason = "the floor flag register is the revision's one new flop, a new sink on an existing ungated clk_core leaf"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
