# ============================================================================
# port_skew.tcl   Port registers onto clock nets near the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival over all registers of a
# clock, and sign-off holds the registers on port paths within 5% of the
# period of that mean (47.2 ps for clk). In run R13 the tree left 16 of 553
# over it, from -53.0 ps to +69.4 ps at SS: flops behind a late leaf or a
# clock gate's copy. This script, sourced after the tree with the SDC read and
# placement parasitics estimated, moves each port register of clk that lies
# more than ICOV_PORT_SKEW_LATE after or ICOV_PORT_SKEW_EARLY before the mean
# onto a nearby ungated clock net whose sinks arrive near the mean. A gated
# register gets a copy of its clock gate, clocked from such a net, so that the
# register stays behind its own enable. Needs icov_ungated_leaf (cts_post.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set late_limit  [expr {$::env(ICOV_PORT_SKEW_LATE) * 1e-12}]
set early_limit [expr {$::env(ICOV_PORT_SKEW_EARLY) * 1e-12}]
set reach       [expr {$::env(ICOV_PORT_SKEW_REACH) * $dbu}]
set max_sinks   32

# Mid arrival (between early and late) of clk's rising edge at a pin, at the
# slow corner when several are loaded.
proc icov_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return ""
    }
    set corners [dict get $times clk]
    foreach corner [dict keys $corners] {
        if {[string match -nocase *slow* $corner]} {
            return [dict get $corners $corner]
        }
    }
    return [lindex [dict values $corners] 0]
}

proc icov_mean_arrival {} {
    lassign [::clock_arrival::measure clk] name pins means
    foreach corner [dict keys $means] {
        if {[string match -nocase *slow* $corner]} {
            return [dict get $means $corner]
        }
    }
    return [lindex [dict values $means] 0]
}

# The timer's name of an odb pin.
proc icov_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "port skew: the timer has no pin $name"
    }
    return $pin
}

# Registers on port paths: those that a data input reaches through logic, and
# those that reach an output. Clocks, resets, the scan enable and test mode
# are no data ports.
proc icov_port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk reg_clk rst_n reg_rst_n scan_en test_mode}} {
            continue
        }
        lappend inputs $port
    }
    set found [dict create]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                        [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        if {![get_property $pin is_port]} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            dict set found [$inst getName] $inst
        }
    }
    set registers {}
    foreach inst [dict values $found] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} {
            lappend registers $inst
        }
    }
    return $registers
}

# Ungated clk nets of the tree with the mean arrival at their sinks, their
# sink count and their pins' locations.
proc icov_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![icov_ungated_leaf $net]} {
            continue
        }
        set sum 0.0
        set count 0
        set points {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $x $y]
            if {[$iterm isOutputSignal]} {
                continue
            }
            set arrival [icov_arrival [icov_sta_pin $iterm]]
            if {$arrival eq ""} {
                continue
            }
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        lappend nets [list $net [expr {$sum / $count}] $count $points]
    }
    return $nets
}

# The nearby net whose sinks arrive closest to the wanted time.
proc icov_best_net {nets x y wanted reach} {
    set best ""
    set best_error 1.0
    foreach entry $nets {
        lassign $entry net arrival count points
        set near 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set error [expr {abs($arrival - $wanted)}]
        if {$error < $best_error} {
            set best $entry
            set best_error $error
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Rounds of moves
# ----------------------------------------------------------------------------

# Each round measures again, so that a net that took registers in one round
# shows its later arrival in the next. A net takes at most max_added
# (ICOV_PORT_SKEW_NET_LIMIT) moved registers or gate copies in all, and a
# gate copy at most max_copy_sinks registers.
set max_added      $::env(ICOV_PORT_SKEW_NET_LIMIT)
set max_copy_sinks 8
set added_to [dict create]
set registers [icov_port_registers]
set moved 0
set copies 0
for {set round 1} {$round <= $::env(ICOV_PORT_SKEW_ROUNDS)} {incr round} {
    if {$round > 1} {
        estimate_parasitics -placement
    }
    set mean [icov_mean_arrival]
    set outside {}
    foreach inst $registers {
        set arrival [icov_arrival [icov_sta_pin [$inst findITerm CLK]]]
        if {$arrival eq ""} {
            continue
        }
        set offset [expr {$arrival - $mean}]
        if {$offset > $late_limit || $offset < $early_limit} {
            lappend outside [list $inst $offset]
        }
    }
    puts "port skew: round $round, [llength $registers] port registers of clk, mean arrival\
        [format %.1f [expr {$mean * 1e12}]] ps, [llength $outside] outside\
        [format %+.0f [expr {$early_limit * 1e12}]] to [format %+.0f [expr {$late_limit * 1e12}]] ps"
    if {[llength $outside] == 0} {
        break
    }
    set nets {}
    foreach entry [icov_clock_nets] {
        set key [[lindex $entry 0] getName]
        if {![dict exists $added_to $key] || [dict get $added_to $key] < $max_added} {
            lappend nets $entry
        }
    }
    set gate_copies [dict create]
    foreach item $outside {
        lassign $item inst offset
        set clock_pin [$inst findITerm CLK]
        set old_net   [$clock_pin getNet]
        lassign [$inst getLocation] x y
        set driver ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            # Behind a clock gate: a copy of the gate, clocked from a net whose
            # sinks arrive one gate's delay ahead of the mean, takes the register.
            set key [$driver getName]
            if {[dict exists $gate_copies $key] && [lindex [dict get $gate_copies $key] 2] >= $max_copy_sinks} {
                dict unset gate_copies $key
            }
            if {![dict exists $gate_copies $key]} {
                set gate_in [icov_arrival [icov_sta_pin [$driver findITerm CLK]]]
                set through [expr {$mean + $offset - $gate_in}]
                set choice [icov_best_net $nets $x $y [expr {$mean - $through}] $reach]
                if {$choice eq ""} {
                    puts "port skew: no clock net near [$inst getName]"
                    continue
                }
                set predicted [expr {[lindex $choice 1] + $through - $mean}]
                if {abs($predicted) >= abs($offset) - 5e-12} {
                    puts "port skew: [$inst getName] [format %+.1f [expr {$offset * 1e12}]] ps, gated, best net [format %+.1f [expr {$predicted * 1e12}]] ps"
                    continue
                }
                set name "${key}_port_$copies"
                while {[$block findInst $name] ne "NULL"} {
                    append name _
                }
                set copy [odb::dbInst_create $block [$driver getMaster] $name]
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
                }
                [$copy findITerm CLK] connect [lindex $choice 0]
                dict incr added_to [[lindex $choice 0] getName]
                set nets [lsearch -all -inline -not -exact -index 0 $nets [lindex $choice 0]]
                set gated [odb::dbNet_create $block "${name}_gclk"]
                $gated setSigType CLOCK
                [$copy findITerm GCLK] connect $gated
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                dict set gate_copies $key [list $gated $predicted 0]
                incr copies
            }
            lassign [dict get $gate_copies $key] gated predicted sinks
            dict set gate_copies $key [list $gated $predicted [incr sinks]]
            $clock_pin disconnect
            $clock_pin connect $gated
        } else {
            set choice [icov_best_net $nets $x $y $mean $reach]
            if {$choice eq ""} {
                puts "port skew: no clock net near [$inst getName]"
                continue
            }
            set predicted [expr {[lindex $choice 1] - $mean}]
            if {abs($predicted) >= abs($offset) - 5e-12} {
                puts "port skew: [$inst getName] [format %+.1f [expr {$offset * 1e12}]] ps, best net [format %+.1f [expr {$predicted * 1e12}]] ps"
                continue
            }
            $clock_pin disconnect
            $clock_pin connect [lindex $choice 0]
            set net_name [[lindex $choice 0] getName]
            dict incr added_to $net_name
            if {[dict get $added_to $net_name] >= $max_added} {
                set nets [lsearch -all -inline -not -exact -index 0 $nets [lindex $choice 0]]
            }
        }
        puts [format "port skew: %s %+.1f ps, predicted %+.1f ps" [$inst getName] [expr {$offset * 1e12}] [expr {$predicted * 1e12}]]
        incr moved
    }
}
puts "port skew: $moved registers moved, $copies clock gate copies added"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set mean [icov_mean_arrival]
set worst 0.0
set worst_name ""
set over 0
foreach inst $registers {
    set arrival [icov_arrival [icov_sta_pin [$inst findITerm CLK]]]
    if {$arrival eq ""} {
        continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name [$inst getName]
    }
    if {$offset > $late_limit || $offset < $early_limit} {
        incr over
    }
}
puts [format "port skew: after the moves, worst %+.1f ps at %s, %d outside the window" \
    [expr {$worst * 1e12}] $worst_name $over]
