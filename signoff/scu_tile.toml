include = ["signoff/scu_tile.limits.toml", "signoff/parts/scu_tile_chain_ends.toml", "signoff/parts/scu_tile.toml"]
design = "designs/scu_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/scu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_tile_shift.sdc"]

[files]
synth = "build/scu_tile/synth/scu_tile.v"
def = "build/scu_tile/results/asap7/scu_tile/eco/6_final.def"
gds = "build/scu_tile/results/asap7/scu_tile/eco/6_final.gds"
