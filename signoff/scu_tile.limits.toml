# Namchilo-SCU tile: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 34,000 cells at 64 lanes; this is a ceiling of twice that
cells = 68000

# 3% at 1.25 times the heaviest load is 2.4% at that load; the tile's share is 0.4%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze, from 62% tile utilization: 183.6 x 131.76 um
[[goal]]
figure = "die_area_um2"
max = 24200
