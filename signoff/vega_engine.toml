# ------------------------------------------------------------------------------
# vega_engine.toml    sign-off configuration of the vega engine tile
# ------------------------------------------------------------------------------

include = ["signoff/vega_engine.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# Another build of the flow is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------------------

# The chains are static with scan_en at 0, so their ports get no budget
# outside the tile in this mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.000, 0.010]
output_ns = [0.000, 0.010]

# ------------------------------------------------------------------------------
# Macros with the project's simulation models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by the flow after placement"
