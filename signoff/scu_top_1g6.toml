include = ["signoff/scu_top_1g6.limits.toml", "flow/scu_top/bumps.toml", "signoff/parts/scu_top.toml"]
design = "designs/scu_top_1g6.json"

[files]
synth = "build/scu_top_1g6/synth/scu_top.v"
def = "build/scu_top_1g6/results/asap7/scu_top/eco/6_final.def"
gds = "build/scu_top_1g6/results/asap7/scu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top_1g6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top_1g6_shift.sdc"]

# The routed tile: the abstract that the top was built with, the timing
# models of the tile's view step, and its GDS
[[macro]]
name = "scu_tile"
lef = "build/scu_top_1g6/tile_views/scu_tile.lef"
gds = "build/scu_tile_1g6/results/asap7/scu_tile/eco/6_final.gds"
lib = { slow = "build/scu_tile_1g6/views/scu_tile_slow.lib", typical = "build/scu_tile_1g6/views/scu_tile_typical.lib", fast = "build/scu_tile_1g6/views/scu_tile_fast.lib" }
