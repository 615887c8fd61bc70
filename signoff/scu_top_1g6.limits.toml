# Namchilo-SCU top level, 1.6 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 25,000 cells in the top; this is a ceiling of twice that
cells = 50000

# 3% at 1.25 times the heaviest load is 2.4% at that load; the top's share is 2.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Four HBM3 pseudo-channels at 6.4 Gb/s deliver 102.4 GB/s, one 512-bit word each 625 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0

# Shift: a 400 MHz test clock on port clk, divided into four staggered 100 MHz phases
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 2.5

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# Ingress: the memory controller is adjacent
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Result: the DMA engine is farther away
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every other port, and every port in shift, gets half its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained scan rate of the workload run, against 16 codes per cycle at full ingress
[[goal]]
figure = "bench_codes_per_cycle"
min = 15.2

# The chip keeps the 1.5 GHz outline for this grade, 763.13 x 319.68 um: two rows of four tiles at 62% utilization, the spine and the west strip
[[goal]]
figure = "die_area_um2"
max = 244000
