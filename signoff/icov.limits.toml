# ============================================================================
# icov.limits.toml   Queenfish-ICE sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                       # twice the 50,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer        = "M7"              # signals and clocks on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 1.5                # sample buffers
fakeram_256x64  = 1.5                # hypothesis buffers
fakeram7_128x64 = 1.5                # channel SRAM
fakeram7_64x256 = 1.5                # output ring

[timing]
max_delay_ns = 0.943                 # resets and reg_clk to clk crossings

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*"]             # sample stream, channel estimator abuts
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["m_axis_*"]             # covariance stream, demodulator a channel away
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name       = ["scan_*"]              # scan ports in every mode
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = ["*"]                   # functional ports during shift
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name    = ["*"]                      # clocks and resets
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_subband_cycles"      # steady-state cycles per 8-PRB subband
max    = 960

[[goal]]
figure = "bench_carrier_cycles"      # 273-PRB carrier in one 30 kHz symbol
max    = 35333

# ----------------------------------------------------------------------------
# Outline, from the frozen RTL at 52% starting utilization
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"              # bounding box of the L, 331.776 x 207.360 um
max    = 68800
