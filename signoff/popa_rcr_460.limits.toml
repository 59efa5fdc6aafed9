kind = "block"
kit = "ihp-sg13g2"

# popa_rcr_460, the one-lane derivative: twice its own estimate of 42,000 cells
cells = 84000

[limits]
# 2% at 1.25 times the full-load power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# The kit's density rules are global to a die, and one of their layers, TopMetal2, is the chip's.
# They are judged on the chip. The block holds its own layers to them with its own density check.
[decks]
density = false

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# test clock, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# ingress, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# egress, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# tap, south edge
[[timing.port]]
name = ["tms", "tdi", "trst_n", "tdo*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan, south edge
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads
[[timing.port]]
name = ["clk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# the longest tile period of any run, back to back
[[goal]]
figure = "bench_max_tile_cycles"
max = 184

[[goal]]
figure = "bench_max_pilot_gap_cycles"
max = 16

# full-load workload power: the derivative bench's workload run (460 carriers at four repeats,
# four frames of 85,000 cycles), judged in func at the typical corner as for popa_rcr
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+test=workload"

# the power window holds all four frames of the workload
[[goal]]
figure = "workload_ns"
min = 4000000

# one lane, ten banks and 460 carriers: about 17 mW from release 2.0's breakdown
[[goal]]
figure = "power_mw"
max = 19.0

# outline fixed at the derivative's RTL freeze: 2,931.84 x 2,460.78 um (7,214,613 um2), aspect 1.19,
# from its bank grid and its first synthesized netlist
[[goal]]
figure = "die_area_um2"
min = 7214000
max = 7216000
