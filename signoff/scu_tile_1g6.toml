include = ["signoff/scu_tile_1g6.limits.toml", "signoff/parts/scu_tile_1g6_chain_ends.toml", "signoff/parts/scu_tile.toml"]
design = "designs/scu_tile_1g6.json"

[[mode]]
name = "func"
sdc = ["constraints/scu_tile_1g6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_tile_1g6_shift.sdc"]

[files]
synth = "build/scu_tile_1g6/synth/scu_tile.v"
def = "build/scu_tile_1g6/results/asap7/scu_tile/eco/6_final.def"
gds = "build/scu_tile_1g6/results/asap7/scu_tile/eco/6_final.gds"
