# ============================================================================
# icov.toml   Sign-off configuration of the covariance estimator
# ============================================================================

include = "signoff/icov.limits.toml"
design  = "design.json"
patience = 4

# The flow's results, and the variant judged: the block after its routed
# ECO, or base (-D variant=base) for the block as the flow finished it
[vars]
flow    = "build/icov/results/asap7/icov"
variant = "base_eco"

[files]
synth = "$flow/base/1_2_yosys.v"
odb   = "$flow/$variant/6_final.odb"
gds   = "$flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains in the layout"
