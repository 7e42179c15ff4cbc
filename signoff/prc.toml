include = "signoff/prc.limits.toml"
design = "design.json"

[files]
synth = "build/prc/synth.v"
odb = "build/prc/results/asap7/prc/base/6_final.odb"
gds = "build/prc/results/asap7/prc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/prc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/prc_shift.sdc"]

# own models: the kit's fakeram_256x64 model ORs writes, and fakeram7_128x64 ships none
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
