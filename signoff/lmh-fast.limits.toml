kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000

# The faster grade: clk_core at 9.0 ns (111 MHz) in the base's outline, pins and grid.

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 9.0

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [1.0, 1.0]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_core", "pclk"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN SHIFT PORTS
[[timing.port]]
name = ["clk_core", "pclk"]
modes = ["shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# OUTLINE
# The base's die, 3021.60 x 2014.40 um, so that the grade drops into the base's place.
[[goal]]
figure = "die_area_um2"
min = 6086710.0
max = 6086712.0

[[goal]]
figure = "die_width_um"
min = 3021.55
max = 3021.65

[[goal]]
figure = "die_height_um"
min = 2014.35
max = 2014.45
