# ----------------------------------------------------------------------------
# orillia_dbc.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/orillia_dbc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/orillia_dbc.v"
def   = "build/flow/final/orillia_dbc.def"
gds   = "build/flow/final/orillia_dbc.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/orillia_dbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orillia_dbc_shift.sdc"]

# Macros, with the project's own models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Power
[power]
workload = "test=workload"
