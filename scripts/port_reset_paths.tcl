# ============================================================================
# port_reset_paths.tcl   Reset paths into the handshake outputs
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

set libraries [split [string trim $::env(ICOV_LIBS)]]
if {[llength $libraries] == 0} {
    puts "ERROR: no Liberty files given in ICOV_LIBS"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}

read_verilog $::env(ICOV_NETLIST)
link_design icov

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# No SDC is read, so every path is unconstrained and none is left out by an
# exception. Set and clear arcs are off by default and must be on, because a
# reset assertion reaches a port through exactly those arcs.
sta::set_preset_clr_arcs_enabled 1

set synchronizers {
    rst_n     u_control.u_rst_sync.u_stage_1/QN
    reg_rst_n u_bridge.u_rst_sync.u_stage_1/QN
}
set ports {s_axis_tready m_axis_tvalid reg_ack}

proc clock_edge_on_path {path_end} {
    foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] is_register_clock]} {
            return 1
        }
    }
    return 0
}

set failures 0

# The search must see through the synchronizers' set and clear arcs, or an
# empty result would prove nothing.
foreach {reset pin} $synchronizers {
    set seen [find_timing_paths -from [get_ports $reset] -through [get_pins $pin] \
                  -unconstrained -group_path_count 1]
    if {[llength $seen] == 0} {
        puts "ERROR: no path from $reset through $pin, so set and clear arcs are not traced"
        incr failures
    }
}

foreach {reset pin} $synchronizers {
    foreach port $ports {
        set count 0
        foreach path_end [find_timing_paths -from [get_ports $reset] -to [get_ports $port] \
                              -unconstrained -group_path_count 1000 -endpoint_path_count 1000] {
            if {[clock_edge_on_path $path_end]} {
                continue
            }
            if {$count == 0} {
                set names {}
                foreach point [get_property $path_end points] {
                    lappend names [get_full_name [get_property $point pin]]
                }
                puts "  [join $names { -> }]"
            }
            incr count
        }
        puts [format "%-10s %-14s %4d paths without a clock edge" $reset $port $count]
        if {$count > 0} {
            incr failures
        }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "FAIL: $failures reset-to-port checks failed"
    exit 1
}
puts "PASS: every reset reaches s_axis_tready, m_axis_tvalid and reg_ack through a clock edge"
