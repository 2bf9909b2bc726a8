include = "signoff/mre.limits.toml"
design = "design.json"

# ORFS leaves its results under build/mre (see the top-level Makefile).
[files]
synth = "build/mre/results/asap7/mre/base/1_2_yosys.v"
odb = "build/mre/results/asap7/mre/base/6_final.odb"
gds = "build/mre/results/asap7/mre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into 16 chains after global placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
