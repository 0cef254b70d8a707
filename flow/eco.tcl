# ============================================================================
# eco.tcl   Timing ECO on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
remove_fillers

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------

# A cell's layout: the flavours of one cell in RVT, LVT and SLVT share it,
# so a change of threshold voltage alone moves no pin and touches no wire.
proc icov_layout {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} layout
    return $layout
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [icov_layout [[$inst getMaster] getName]] [$inst getLocation]]
}
# Signal nets with wires, which must keep them unless the stage routes them
# again below
set wired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set wired [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Placement estimates come first, so that the repair estimates the nets it
# adds or splits from placement. The global routes read from the database
# miss pins on some nets (RSZ-0074). The flow's extraction of the routed
# block then replaces the estimates at both corners.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start.spef
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# ----------------------------------------------------------------------------
# Slew by threshold voltage
# ----------------------------------------------------------------------------

# The driver of a pin that comes within ECO_SLEW_MARGIN percent of its slew
# limit takes the next faster threshold voltage of the same cell (RVT to
# LVT, LVT to SLVT). The flavours of a cell share one layout, so no wire
# changes and the cell counts as untouched below. Run R15: an AOI211x1 RVT
# driving a 55 um routed net left two pins 18.8 ps over the 320 ps limit at
# SS, in the flow's extraction as in sign-off's, and the repair at global
# route had judged the net within its limit.
proc icov_faster_vt {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Pins whose slew is within the margin of their limit, read from the timer's
# own report of the worst pins; a line in that table that does not parse
# stops the stage.
proc icov_slew_pins {margin count} {
    utl::teeStringBegin
    report_check_types -max_slew -max_count $count
    set text [utl::teeStringEnd]
    set pins {}
    set rows 0
    set in_table 0
    foreach line [split $text \n] {
        if {[string match "----*" $line]} {
            set in_table 1
            continue
        }
        if {!$in_table || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} \
                  [string trim $line] -> pin limit slew slack]} {
            error "eco: slew report line not understood: $line"
        }
        incr rows
        if {$slew > $limit * (1.0 - $margin / 100.0)} {
            lappend pins $pin
        }
    }
    if {$rows == 0} {
        error "eco: the slew report listed no pin"
    }
    return $pins
}

set swapped {}
foreach pin_name [icov_slew_pins $::env(ECO_SLEW_MARGIN) 200] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "eco: pin $pin_name of the slew report not found"
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        puts "eco: $pin_name near its slew limit, its net has no cell driver"
    }
    foreach driver $drivers {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set faster [icov_faster_vt $master]
        if {$name in $swapped} {
            continue
        }
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
            puts "eco: $pin_name near its slew limit, driver $name ($master) has no faster flavour"
            continue
        }
        replace_cell $name $faster
        lappend swapped $name
        puts "eco: $pin_name near its slew limit, driver $name $master -> $faster"
    }
}
puts "eco: [llength $swapped] drivers took a faster threshold voltage"
report_check_types -max_slew -max_count 5
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

# Setup misses that the routed wires leave are repaired by changing only the
# threshold voltage of cells on the failing paths, which keeps every wire.
# Run R16: the flow's extraction read -3.77 ps at SS (TNS -3.87 ps), where
# R15's same block had read +1.12 ps, and sign-off had agreed with R15's
# figure to 0.02 ps. On the worst path, the cell with the largest delay
# that has a faster flavour takes it, until the worst slack reaches the
# margin. The resizer's own threshold-voltage move was not used: made
# inside the incremental global route, it left 17 nets of the three
# swapped cells without wires, and outside it the resizer stopped with a
# segmentation fault in the global router's callback (run record R16,
# section 5).
proc icov_setup_by_vt {margin limit} {
    set swapped {}
    while {[llength $swapped] < $limit} {
        set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$slack >= $margin} {
            break
        }
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set inst "NULL"
            if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
                set inst [sta::sta_to_db_inst [$pin instance]]
            }
            if {$previous ne "" && $inst ne "NULL" && $inst ne ""} {
                set master [[$inst getMaster] getName]
                set faster [icov_faster_vt $master]
                if {$faster ne "" && [[ord::get_db] findMaster $faster] ne "NULL"
                    && $arrival - $previous > $best_delay} {
                    set best_delay [expr {$arrival - $previous}]
                    set best [list [$inst getName] $master $faster]
                }
            }
            set previous $arrival
        }
        if {$best eq ""} {
            puts "eco: setup [format %.2f $slack] ps to [get_full_name [get_property $path endpoint]], no cell on the path has a faster flavour"
            break
        }
        lassign $best name master faster
        replace_cell $name $faster
        lappend swapped $name
        puts "eco: setup [format %.2f $slack] ps, $name $master -> $faster on the path to [get_full_name [get_property $path endpoint]]"
    }
    return $swapped
}

if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $::env(ECO_SETUP_MARGIN)]} {
    set setup_swaps [icov_setup_by_vt $::env(ECO_SETUP_MARGIN) 200]
    puts "eco: [llength $setup_swaps] cells took a faster threshold voltage for setup"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# ----------------------------------------------------------------------------
# Hold by threshold voltage
# ----------------------------------------------------------------------------

# Hold margin between registers is raised by changing only the threshold
# voltage of cells on the failing paths, towards a slower flavour (SLVT to
# LVT, LVT to RVT), which keeps every wire. The sign-off command's closing
# guide ('signoff help closing', ASAP7) reports hold inside a block 4 to 6
# ps worse in flat timing at a top than alone and says to leave that margin
# in the block; run R29 signed off with +5.6 ps at FF between two registers
# of a correlator lane. Paths from input ports are left out: their hold
# rests on the budgets of the constraints, and the flow's timer reads them
# about 29 ps worse than sign-off (run record R23, section 4). On the worst
# register path still short of the margin, the cell with the most setup
# slack at its output takes the slower flavour, if that slack is at least
# ECO_HOLD_VT_SETUP_FLOOR ps; a swap that lowers the block's worst setup
# slack is undone. An endpoint whose path has no such cell left is passed
# over and named in the log.
# Nets named like an instance find no parasitics in the extraction file
# until they are renamed below (STA-1652), so the flow times them from
# placement estimates: in a trial on R29's database two scan paths through
# such nets read -1.77 and -1.26 ps here, where sign-off had +30.9 and
# +24.5 ps, and their launching registers took the slower flavour too.
proc icov_slower_vt {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc icov_hold_by_vt {margin floor limit} {
    set swapped {}
    set passed {}
    set tried [dict create]
    set inputs [dict create]
    foreach port [all_inputs] {
        dict set inputs [get_full_name $port] 1
    }
    while {[llength $swapped] < $limit} {
        # Paths short of the margin, worst first, of which those from
        # registers are taken. A search with -from leaves its filter on the
        # timer's required times: in a trial on run R29's database, the
        # worst setup slack then read -2,174.66 ps until the next search.
        set paths [find_timing_paths -path_delay min \
                       -group_path_count 2000 -endpoint_path_count 1 \
                       -sort_by_slack -slack_max $margin]
        set path ""
        foreach candidate $paths {
            if {![dict exists $inputs [get_full_name [get_property $candidate startpoint]]]
                && [get_full_name [get_property $candidate endpoint]] ni $passed} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            break
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        # The path's points are read before any other timing query, which
        # may invalidate them. The clock network ends at the startpoint.
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
                lappend outputs [get_full_name $pin]
            }
        }
        set best ""
        set best_setup -1
        foreach pin_name $outputs {
            set pin [get_pins $pin_name]
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            if {[dict exists $tried $name]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set slower [icov_slower_vt $master]
            if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup >= $floor && $setup > $best_setup} {
                set best_setup $setup
                set best [list $name $master $slower]
            }
        }
        if {$best eq ""} {
            lappend passed $endpoint
            puts "eco: hold [format %.2f $slack] ps at $endpoint, no cell on the path has a slower flavour and $floor ps of setup slack"
            continue
        }
        lassign $best name master slower
        dict set tried $name 1
        set worst_setup [sta::worst_slack_cmd max]
        replace_cell $name $slower
        if {[sta::worst_slack_cmd max] < $worst_setup} {
            replace_cell $name $master
            puts "eco: hold [format %.2f $slack] ps at $endpoint, $name $master -> $slower undone, it lowered the worst setup slack"
            continue
        }
        lappend swapped $name
        set after [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0] slack]
        puts "eco: hold [format %.2f $slack] -> [format %.2f $after] ps at $endpoint, $name $master -> $slower (setup slack at its output [format %.1f $best_setup] ps)"
    }
    if {[llength $passed]} {
        puts "eco: [llength $passed] register endpoints stay short of the $margin ps hold margin"
    }
    return $swapped
}

set hold_swaps [icov_hold_by_vt $::env(ECO_HOLD_VT_MARGIN) $::env(ECO_HOLD_VT_SETUP_FLOOR) 300]
puts "eco: [llength $hold_swaps] cells took a slower threshold voltage for hold"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Hold of input ports by threshold voltage
# ----------------------------------------------------------------------------

# A path from an input port whose hold slack at any corner is under
# ECO_INPUT_HOLD_MARGIN ps takes the slower flavour of every cell on it
# that has one, its port buffer and its port register, worst path first;
# this keeps every wire. On run R34's block the sign-off command read
# s_axis_tdata[53] at -5.2 ps at FF. In a probe on that block's sign-off
# database the slower port buffer alone gave about 3 ps there, and the
# slower port buffer and port register together raised the worst input
# path at FF from -5.2 to +0.3 ps. This timer read those sample inputs
# 5.8 ps better than sign-off at FF and 6.6 ps at SS, in the same order,
# so the margin is kept above that. A path that crosses a net named like
# an instance is passed over, since the extraction file holds no
# parasitics for such a net until it is renamed below, and this timer
# reads it too short (run record R30, section 5: scan_in[6] -16.8 ps here,
# +8.2 ps at sign-off). A swap that lowers the block's worst setup slack
# is undone. Buffers were tried first (commit f724b62): the router's own
# command then needed more than the machine's 47 GB in its first pass
# (run R35, first ECO).
proc icov_named_like_instance {path} {
    set block [ord::get_db_block]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$block findInst [$net getName]] ne "NULL"} {
            return [$net getName]
        }
    }
    return ""
}

proc icov_input_hold_by_vt {margin limit} {
    set inputs [dict create]
    foreach port [all_inputs] {
        dict set inputs [get_full_name $port] 1
    }
    set swapped {}
    set passed {}
    while {[llength $swapped] < $limit} {
        set paths [find_timing_paths -path_delay min \
                       -group_path_count 5000 -endpoint_path_count 1 \
                       -sort_by_slack -slack_max $margin]
        set path ""
        foreach candidate $paths {
            set endpoint [get_full_name [get_property $candidate endpoint]]
            if {[dict exists $inputs [get_full_name [get_property $candidate startpoint]]]
                && $endpoint ni $passed} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            break
        }
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set named [icov_named_like_instance $path]
        if {$named ne ""} {
            lappend passed $endpoint
            puts "eco: input hold [format %.2f $slack] ps from $start at $endpoint passed over, net $named has no extracted parasitics here"
            continue
        }
        # The path's cells are read before any other timing query
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                set name [[sta::sta_to_db_inst [$pin instance]] getName]
                if {$name ni $cells} {
                    lappend cells $name
                }
            }
        }
        set changed {}
        foreach name $cells {
            set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
            set slower [icov_slower_vt $master]
            if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
                continue
            }
            set worst_setup [sta::worst_slack_cmd max]
            replace_cell $name $slower
            if {[sta::worst_slack_cmd max] < $worst_setup} {
                replace_cell $name $master
                puts "eco: input hold at $endpoint, $name $master -> $slower undone, it lowered the worst setup slack"
                continue
            }
            lappend changed "$name $master -> $slower"
            lappend swapped $name
        }
        if {![llength $changed]} {
            lappend passed $endpoint
            puts "eco: input hold [format %.2f $slack] ps from $start at $endpoint, no cell on the path has a slower flavour"
            continue
        }
        set after [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0] slack]
        puts "eco: input hold [format %.2f $slack] -> [format %.2f $after] ps from $start at $endpoint, [join $changed {, }]"
    }
    if {[llength $passed]} {
        puts "eco: [llength $passed] input endpoints stay short of the $margin ps hold margin"
    }
    return $swapped
}

set input_swaps [icov_input_hold_by_vt $::env(ECO_INPUT_HOLD_MARGIN) 200]
puts "eco: [llength $input_swaps] cells took a slower threshold voltage for input hold"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The incremental global route starts only now. While it runs, every net of
# a cell whose master changes loses its wires at its end: in run R16 the
# three setup swaps above, made inside it, left 17 nets with no wire, and
# sign-off's LVS and extraction failed on them.
global_route -start_incremental

# Setup is repaired by sizing only. Moves that rebuffer or clone build their
# nets from the global routes, which the database holds incompletely after
# detailed routing (RSZ-0074).
# ECO_REPAIR = 0 leaves the block's cells as routed, for the fill and the
# net names below.
if {$::env(ECO_REPAIR)} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200 \
        -sequence "sizeup,vt_swap" -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
}

# ----------------------------------------------------------------------------
# Legalize new and resized cells only
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move and the untouched wiring stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] layout location
    if {[icov_layout [[$inst getMaster] getName]] eq $layout && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New and resized cells keep two sites from their neighbours. Abutted, a
# hold buffer took the last access point of a scan flop's SE pin in run R13
# (DRT-1231 on u_synth.operand_y_q[24], twice).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [icov_layout [[$inst getMaster] getName]] ne [lindex [dict get $before $name] 0]} {
        lappend changed $inst
    }
}
foreach inst $changed {
    dpl::set_padding_inst $inst 2 2
}
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Where new cells find no free site near their place, every cell may move.
if {!$legalized} {
    puts "eco: legalization with locked cells failed ($message), every cell may move"
    detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] layout location
        if {[icov_layout [[$inst getMaster] getName]] eq $layout && [$inst getLocation] eq $location} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $added cells added, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# A net that had wires and lost them without being touched stops the stage
set lost {}
dict for {name flag} $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "eco: [llength $lost] nets lost their wires without being touched: [lrange $lost 0 9]"
}
puts "eco: every untouched net keeps its wires ([dict size $wired] nets)"

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that the ECO never
# touched. That net's wires are removed as well and routing starts again.
# The pin is named only in the log, so the router's output is teed.
set attempts 0
while {$added > 0 || [dict size $touched] > 0} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
            -output_maze $::env(RESULTS_DIR)/maze.log \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    incr attempts
    if {$attempts > 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error $message
    }
    puts "eco: $pin_name has no access point, wires of [[$iterm getNet] getName] removed"
    global_route -start_incremental
    odb::dbWire_destroy [[$iterm getNet] getWire]
    global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The tree stage's scan hop, scan port and enable buffers drive nets named
# after themselves. Verilog gives nets and instances one namespace, so
# sign-off's netlist read stops on the first of them. Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
puts "eco: $renamed nets named like an instance renamed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
