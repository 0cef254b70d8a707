# ============================================================================
# detail_route.tcl   Detailed routing in clips of ROUTE_CLIP_SIZE for the
#                    router's first three passes
# ============================================================================
#
# Run by the root Makefile in place of the flow's own detailed-routing step
# (5_2_route), with the flow's settings, and followed by the flow's own fill
# step. It does what the flow's step does (the same router arguments,
# antenna repair, antenna report, routed check, 5_2_route.odb), except that
# the router is driven one pass at a time.
#
# Why: the router routes a pass in clips of 7 x 7 global routing cells and
# keeps every clip of a batch, up to 1,024 of them, until the batch is
# written back. This block's 582 x 363 cells give 4,368 clips a pass, so a
# batch holds 1,024 of them, and the memory rises to about 47 GB whatever
# the thread count (run records R13, R25 and R27). With clips of 14 x 14
# the block has 1,092 clips and a batch 273, and the first pass peaked at
# 26.2 GB (run R27). Neither the batch size nor the clip size is an option of
# the router's command; only its single-step commands take the clip size.
#
# ROUTE_CLIP_SIZE = 0 runs the router's own command unchanged.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

if {![grt::have_routes]} {
    error "detail_route: the database has no global routes"
}

# Read before the flow erases the variables of other stages
set clip $::env(ROUTE_CLIP_SIZE)
if {![string is integer -strict $clip] || $clip < 0} {
    error "detail_route: ROUTE_CLIP_SIZE must be 0 or a clip size in global routing cells, not '$clip'"
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The flow's own router arguments (the flow's detail_route.tcl)
set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args OR_SEED -or_seed 1
append_env_var router_args OR_K -or_k 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var router_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend router_args -verbose 1 -drc_report_iter_step 5
set router_args [concat [list \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $router_args]


# ----------------------------------------------------------------------------
# The router's passes
# ----------------------------------------------------------------------------

# The router's own strategy, one row a pass, as its source gives it: clip
# size, clip offset, maze iterations, route-shape cost (in units of its
# route-shape cost, 8), marker cost (in units of its marker cost, 32),
# fixed-shape cost (route-shape units), marker decay, rip-up mode (0 nets
# at markers, 1 every net, 2 nets near markers) and whether the guides are
# followed. Row 0 gives a route-shape cost of 1 unit and no marker cost,
# rows 1 and 2 a marker cost of 8 (one route-shape unit), written here as
# the marker column's value in marker units of 0.25.
set strategy {
    {7  0  3  1  0     1   0.950 1 1}
    {7 -2  3  1  0.25  1   0.950 1 1}
    {7 -5  3  1  0.25  1   0.950 1 1}
    {7  0  8  1  1     2   0.950 0 0}
    {7 -1  8  1  1     2   0.950 0 0}
    {7 -2  8  1  1     2   0.950 0 0}
    {7 -3  8  1  1     2   0.950 0 0}
    {7 -4  8  1  1     2   0.950 0 0}
    {7 -5  8  1  1     2   0.950 0 0}
    {7 -6  8  1  1     2   0.950 0 0}
    {7  0  8  2  1     3   0.950 0 0}
    {7 -1  8  2  1     3   0.950 0 0}
    {7 -2  8  2  1     3   0.950 0 0}
    {7 -3  8  2  1     3   0.950 0 0}
    {7 -4  8  2  1     3   0.950 0 0}
    {7 -5  8  2  1     4   0.950 0 0}
    {7 -6  8  2  1     4   0.950 0 0}
    {7 -3  8  1  1     4   0.950 1 0}
    {7  0  8  4  1     4   0.950 0 0}
    {7 -1  8  4  1     4   0.950 0 0}
    {7 -2  8  4  1     10  0.950 0 0}
    {7 -3  8  4  1     10  0.950 0 0}
    {7 -4  8  4  1     10  0.950 0 0}
    {7 -5  8  1  1     10  0.950 2 0}
    {7 -6  8  4  1     10  0.950 0 0}
    {5 -2  8  1  1     10  0.950 1 0}
    {7  0  8  8  2     10  0.950 0 0}
    {7 -1  8  8  2     10  0.950 0 0}
    {7 -2  8  8  2     10  0.950 0 0}
    {7 -3  8  8  2     10  0.950 0 0}
    {7 -4  8  1  1     50  0.950 2 0}
}

if {$clip == 0} {
    log_cmd detailed_route {*}$router_args
} else {
    set last $::env(DETAILED_ROUTE_END_ITERATION)
    if {$last >= [llength $strategy]} {
        error "detail_route: DETAILED_ROUTE_END_ITERATION $last is past the [llength $strategy] passes written here"
    }
    set start [clock seconds]
    log_cmd detailed_route {*}$router_args -single_step_dr
    for {set pass 0} {$pass <= $last} {incr pass} {
        lassign [lindex $strategy $pass] size offset maze drc marker fixed decay ripup guide
        # The passes that rip up every net take the clip size set here
        if {$pass <= 2} {
            set size $clip
        }
        set step [list $size $offset $maze [expr {int($drc * 8)}] \
                      [expr {int($marker * 32)}] [expr {int($fixed * 8)}] \
                      $decay $ripup [expr {$guide ? "true" : "false"}]]
        puts "detail_route: pass $pass, drt::step_dr $step"
        utl::teeStringBegin
        set failed [catch {drt::step_dr {*}$step} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            error "detail_route: pass $pass stopped: $message"
        }
        # Each step must be the router's next pass: its own count names it
        if {![regexp {Start (\d+)(st|nd|rd|th) [a-z ]*iteration} $output -> counted]
            && ![regexp {Skipping iteration (\d+)} $output -> counted]} {
            error "detail_route: pass $pass printed no pass number"
        }
        if {$counted != $pass} {
            error "detail_route: pass $pass ran as the router's pass $counted"
        }
        set markers [drt::detailed_route_num_drvs]
        puts "detail_route: pass $pass left $markers markers"
        if {$markers == 0} {
            break
        }
    }
    drt::step_end
    puts "Took [expr {[clock seconds] - $start}] seconds: detailed routing through pass $pass, clips of $clip for passes 0 to 2"
}

# ----------------------------------------------------------------------------
# Antennas, checks and the database, as the flow's step does them
# ----------------------------------------------------------------------------

# A re-route after antenna repair uses the router's own command.
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
    && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set repair_antennas_iters 1
    if {[repair_antennas]} {
        detailed_route {*}$router_args
    }
    while {[check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$router_args
        incr repair_antennas_iters
    }
}

source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "detail_route: the design has unrouted nets"
}
set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers markers after routing"
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
