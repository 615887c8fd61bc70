include = ["signoff/scu_top.limits.toml", "flow/scu_top/bumps.toml", "signoff/parts/scu_top.toml"]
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

# The routed tile: the abstract that the top was built with, the timing
# models of the tile's view step, and its GDS
[[macro]]
name = "scu_tile"
lef = "build/scu_top/tile_views/scu_tile.lef"
gds = "build/scu_tile/results/asap7/scu_tile/eco/6_final.gds"
lib = { slow = "build/scu_tile/views/scu_tile_slow.lib", typical = "build/scu_tile/views/scu_tile_typical.lib", fast = "build/scu_tile/views/scu_tile_fast.lib" }
