include = "signoff/mre.limits.toml"
design = "design.json"
# The frozen RTL maps to 136,481 cells, 2.7 times the planned 50,000, so every tool gets three
# times its usual time-out.
patience = 3

# ORFS leaves its results under the Makefile's WORK folder, build/mre unless -D work= names another,
# in the flow variant base, or eco after the post-route ECO (-D variant=eco).
[vars]
work = "build/mre"
variant = "base"

[files]
synth = "$work/results/asap7/mre/base/1_2_yosys.v"
odb = "$work/results/asap7/mre/$variant/6_final.odb"
gds = "$work/results/asap7/mre/$variant/6_final.gds"

# Feed points: the SoC grid's bumps, at a 43.2 um pitch on every second M9 strap of each rail.
# Written by scripts/feed_points.tcl (make feed-points) from the floorplan database.
[power]
sources.VDD = [["M9", 7.900, 7.900], ["M9", 7.900, 51.100], ["M9", 7.900, 94.300], ["M9", 7.900, 137.500], ["M9", 7.900, 180.700], ["M9", 51.100, 7.900], ["M9", 51.100, 51.100], ["M9", 51.100, 94.300], ["M9", 51.100, 137.500], ["M9", 51.100, 180.700], ["M9", 94.300, 7.900], ["M9", 94.300, 51.100], ["M9", 94.300, 94.300], ["M9", 94.300, 137.500], ["M9", 94.300, 180.700], ["M9", 137.500, 7.900], ["M9", 137.500, 51.100], ["M9", 137.500, 94.300], ["M9", 137.500, 137.500], ["M9", 137.500, 180.700], ["M9", 180.700, 7.900], ["M9", 180.700, 51.100], ["M9", 180.700, 94.300], ["M9", 180.700, 137.500], ["M9", 180.700, 180.700], ["M9", 223.900, 7.900], ["M9", 223.900, 51.100], ["M9", 223.900, 94.300], ["M9", 223.900, 137.500], ["M9", 223.900, 180.700], ["M9", 267.100, 7.900], ["M9", 267.100, 51.100], ["M9", 267.100, 94.300], ["M9", 267.100, 137.500], ["M9", 267.100, 180.700], ["M9", 310.300, 7.900], ["M9", 310.300, 51.100], ["M9", 310.300, 94.300], ["M9", 310.300, 137.500], ["M9", 310.300, 180.700]]
sources.VSS = [["M9", 4.700, 4.700], ["M9", 4.700, 47.900], ["M9", 4.700, 91.100], ["M9", 4.700, 134.300], ["M9", 4.700, 177.500], ["M9", 47.900, 4.700], ["M9", 47.900, 47.900], ["M9", 47.900, 91.100], ["M9", 47.900, 134.300], ["M9", 47.900, 177.500], ["M9", 91.100, 4.700], ["M9", 91.100, 47.900], ["M9", 91.100, 91.100], ["M9", 91.100, 134.300], ["M9", 91.100, 177.500], ["M9", 134.300, 4.700], ["M9", 134.300, 47.900], ["M9", 134.300, 91.100], ["M9", 134.300, 134.300], ["M9", 134.300, 177.500], ["M9", 177.500, 4.700], ["M9", 177.500, 47.900], ["M9", 177.500, 91.100], ["M9", 177.500, 134.300], ["M9", 177.500, 177.500], ["M9", 220.700, 4.700], ["M9", 220.700, 47.900], ["M9", 220.700, 91.100], ["M9", 220.700, 134.300], ["M9", 220.700, 177.500], ["M9", 263.900, 4.700], ["M9", 263.900, 47.900], ["M9", 263.900, 91.100], ["M9", 263.900, 134.300], ["M9", 263.900, 177.500], ["M9", 307.100, 4.700], ["M9", 307.100, 47.900], ["M9", 307.100, 91.100], ["M9", 307.100, 134.300], ["M9", 307.100, 177.500]]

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
