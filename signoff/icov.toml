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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[15]"]
reason = "sample stream tuser[15] is reserved and ignored (interface specification, section 2)"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[15]"]
reason = "covariance stream tuser[15] is 0 on every beat (interface specification, section 3)"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_control.u_rst_sync.u_stage_0", "u_control.u_rst_sync.u_stage_1"]
reason = "rst_n is asynchronous and enters only its DFFASRHQN synchronizer, which asserts at once and releases on two clk edges"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_bridge.u_rst_sync.u_stage_0", "u_bridge.u_rst_sync.u_stage_1"]
reason = "reg_rst_n is asynchronous and enters only its DFFASRHQN synchronizer, which asserts at once and releases on two reg_clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.front_reset"]
reason = "the front end's registered reset resets the core half of the handshake through a two-flop synchronizer into clk"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_q", "u_bridge.core_ack_q"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.access_write", "u_bridge.access_addr", "u_bridge.access_wdata"]
to     = ["u_regfile.threshold", "u_regfile.cell_enable", "u_regfile.dmrs_symbols",
          "u_regfile.cov_shift", "u_regfile.nid", "u_regfile.frame_error_q",
          "u_bridge.core_rdata_q"]
reason = "write, address and write data load only while the handshake is idle and hold until the acknowledge returns; the core reads them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.core_rdata_q"]
to     = ["u_bridge.reg_rdata"]
reason = "read data loads with the core's acknowledge and holds until the next request; the front end takes it only on the synchronized acknowledge"
