# ============================================================================
# func.sdc   Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 943  [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in this mode. The flow leaves scan_en free (ICOV_SCAN_EN_FREE)
# so that the shift paths are timed and get hold repair.
if {![info exists ::env(ICOV_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In the flow scan_en stays free for the shift paths' hold repair. Its own
    # paths to the SE pins are held constant in both sign-off modes, so they
    # are left out rather than repaired.
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the margin.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Sample stream (clk)
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_clock -min 0   $sample_inputs
set_input_delay  {*}$core_clock -max 330 $sample_inputs
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]
set_output_delay {*}$core_clock -max 330 [get_ports s_axis_tready]

# Covariance stream (clk)
set covariance_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -max 470 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -min 0   $covariance_outputs
set_output_delay {*}$core_clock -max 470 $covariance_outputs

# Register port (reg_clk)
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_input_delay  {*}$register_clock -max 1800 $register_inputs
set_output_delay {*}$register_clock -min 0    $register_outputs
set_output_delay {*}$register_clock -max 1800 $register_outputs

# Scan. Chains 0 to 14 are on clk, chain 15 on reg_clk: each scan port is
# timed against the clock of its own chain, 30% of that clock's period.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_input_delay  {*}$core_clock -max 283  $scan_inputs
set_output_delay {*}$core_clock -min 0    $scan_outputs
set_output_delay {*}$core_clock -max 283  $scan_outputs
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -max 1200 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -max 1200 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set core_reset_sync     [get_cells {u_control.u_rst_sync.u_stage_0 u_control.u_rst_sync.u_stage_1}]
set register_reset_sync [get_cells {u_bridge.u_rst_sync.u_stage_0 u_bridge.u_rst_sync.u_stage_1}]

# rst_n is asynchronous. It asserts its synchronizer at once and is released through both stages.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# rst_n has no hold relation to clk, since its release is resynchronized.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# reg_rst_n is asynchronous. It asserts its synchronizer at once and is released through both stages.
set_max_delay 943 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_sync
# reg_rst_n has no hold relation to reg_clk, since its release is resynchronized.
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_sync

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. The handshake crosses through two-flop synchronizers,
# and address, write data and read data are held stable across it, so only the skew matters.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# clk to reg_clk has no hold relation, since every capture is synchronized or qualified.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# reg_clk to clk is bounded like the other direction, for the same reason.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk to clk has no hold relation, since every capture is synchronized or qualified.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Broadcast: read registers to the cluster copies, and the copies to the lane
# inputs. The clock gates under u_broadcast are left out.
group_path -name broadcast -from [get_cells -filter {ref_name !~ ICG*} u_broadcast.*]

# Stall: the stall register to every pipeline hold enable. Synthesis may name
# the flop after the wire that it drives (u_control.stall), not after stall_q.
group_path -name stall -from [get_cells u_control.stall*]
