include = "signoff/prc.limits.toml"
design = "design.json"

# At about 160,000 cells the decks, gate simulation and extraction run long
patience = 4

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

# The asynchronous reset pin, released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_reg", "u_reset_sync.stage_reg"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_reset_sync"

# Scan chains are stitched by the flow after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to SDFH and stitches eight chains after global placement"
