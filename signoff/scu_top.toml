include = ["signoff/scu_top.limits.toml", "flow/scu_top/bumps.toml"]
design = "designs/scu_top.json"

[files]
synth = "build/scu_top/synth/scu_top.v"
def = "build/scu_top/results/asap7/scu_top/eco/6_final.def"
gds = "build/scu_top/results/asap7/scu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The routed tile: the abstract that the top was built with, the timing
# models of the tile's view step, and its GDS
[[macro]]
name = "scu_tile"
lef = "build/scu_top/tile_views/scu_tile.lef"
gds = "build/scu_tile/results/asap7/scu_tile/base/6_final.gds"
lib = { slow = "build/scu_tile/views/scu_tile_slow.lib", typical = "build/scu_tile/views/scu_tile_typical.lib", fast = "build/scu_tile/views/scu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[mutants.keep]]
module = "scu_reset_sync"
reason = "its flops clear asynchronously, and the bench checks that ring_out_valid drops as ring_rst_n falls, which a mutant build with a clocked clear would fail with no mutant on"
