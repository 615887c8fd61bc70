# Namchilo-SCU tile, 1.6 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 34,000 cells at 64 lanes; this is a ceiling of twice that
cells = 68000

# 3% at 1.25 times the heaviest load is 2.4% at that load; the tile's share is 0.4%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# Four HBM3 pseudo-channels at 6.4 Gb/s deliver 102.4 GB/s, one 512-bit word each 625 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625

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

# The chip keeps the 1.5 GHz outline for this grade, 183.6 x 131.76 um at 62% tile utilization
[[goal]]
figure = "die_area_um2"
max = 24200
