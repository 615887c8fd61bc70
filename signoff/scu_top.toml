include = "signoff/scu_top.limits.toml"
design = "designs/scu_top.json"

[[mode]]
name = "func"
sdc = ["constraints/scu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
