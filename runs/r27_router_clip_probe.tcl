# ============================================================================
# r27_router_clip_probe.tcl   Run R27: the router's first pass with a chosen
#                             clip size, to see what its memory follows
# ============================================================================
#
# Run through the flow's own run target, on a copy of a global-routed block:
#   make -f $FLOW_HOME/Makefile <the repository's ORFS settings> \
#     PROBE_CLIP_SIZE=3 RUN_SCRIPT=$PWD/runs/r27_router_clip_probe.tcl \
#     RUN_LOG_NAME_STEM=5_2_probe run
#
# The router's first pass, as the flow runs it, takes clips of 7 x 7 global
# routing cells (its strategy's first row: size 7, offset 0, 3 maze
# iterations, route-shape cost 8, no marker cost, fixed-shape cost 8, decay
# 0.95, rip-up of all nets, following the guides). This probe runs the same
# pass through the router's single-step commands with PROBE_CLIP_SIZE in
# place of 7 and nothing else changed, and reports the memory at each tenth
# of the pass. It writes no database: the probe is stopped by hand.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set clip $::env(PROBE_CLIP_SIZE)
if {![string is integer -strict $clip] || $clip < 1} {
    error "r27: PROBE_CLIP_SIZE must be a positive integer, not '$clip'"
}

# The flow's own arguments (detail_route.tcl with this block's settings)
detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_2_probe_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 \
    -single_step_dr

# size offset maze-iterations drc-cost marker-cost fixed-shape-cost decay
# rip-up (1 = all) follow-guide
puts "r27: first pass with clips of $clip x $clip global routing cells"
drt::step_dr $clip 0 3 8 0 8 0.95 1 true
puts "r27: first pass done"
