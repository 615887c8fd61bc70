include = "signoff/scu_tile.limits.toml"
design = "designs/scu_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/scu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/scu_tile/synth/scu_tile.v"
def = "build/scu_tile/results/asap7/scu_tile/base/6_final.def"
gds = "build/scu_tile/results/asap7/scu_tile/base/6_final.gds"

# Tile ports are registered on both sides; the budget is derived in the tile's constraints
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
