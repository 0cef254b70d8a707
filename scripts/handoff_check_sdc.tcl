# ============================================================================
# handoff_check_sdc.tcl   Hand-off netlist, SPEF and constraints read back
# ============================================================================

# Environment: ICOV_MODE (func or shift), ICOV_HANDOFF (the hand-off
# folder), ICOV_LIBERTY_COPIES (a folder for Liberty copies). Only files of
# the hand-off folder and the kit's Liberty are read.

proc fail {message} {
    puts "SDC CHECK FAIL: $message"
    exit 1
}

foreach name {ICOV_MODE ICOV_HANDOFF ICOV_LIBERTY_COPIES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode    $::env(ICOV_MODE)
set handoff $::env(ICOV_HANDOFF)
set sdc     $handoff/icov_$mode.sdc
foreach path [list $handoff/icov.v $handoff/icov_SS.spef $sdc] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_liberty.tcl]
if {[catch {read_corner_liberty SS $::env(ICOV_LIBERTY_COPIES)} message]} {
    fail $message
}
read_verilog $handoff/icov.v
link_design icov
read_spef $handoff/icov_SS.spef

# ----------------------------------------------------------------------------
# Constraints, with every query that matches nothing recorded
# ----------------------------------------------------------------------------

# The queries run with -quiet, because OpenSTA's own warning cannot find
# the SDC line through the wrapper's frame and fails.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query real_$query
    proc $query {args} [format {
        set found [uplevel 1 [list real_%1$s -quiet {*}$args]]
        if {[llength $found] == 0} {
            lappend ::unmatched "%1$s $args"
        }
        return $found
    } $query]
}
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename real_$query $query
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "cannot read report_parasitic_annotation:\n$annotation"
}

# A driver whose net reaches no load (the tree's dummy loads, an unread
# input) has nothing to annotate.
set unannotated {}
set loadless 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
        lappend unannotated $name
    } else {
        incr loadless
    }
}
if {[llength $unannotated] + $loadless != $listed} {
    fail "read [expr {[llength $unannotated] + $loadless}] of the $listed unannotated drivers listed"
}

set setup_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set hold_paths  [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "icov.v, icov_SS.spef and [file tail $sdc] at SS, mode $mode"
puts [format "%-22s %s" "unmatched queries" [llength $unmatched]]
set setup_lines [llength [lsearch -all -inline -not [split $setup_text \n] {}]]
puts [format "%-22s %s" "check_setup" [expr {$setup_lines == 0 ? "clean" : "$setup_lines lines"}]]
puts [format "%-22s %d, beside %d that drive no load" "unannotated drivers" [llength $unannotated] $loadless]
puts [format "%-22s %.1f ps, %d endpoints below zero" "worst setup" [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $setup_paths]]
puts [format "%-22s %.1f ps, %d endpoints below zero" "worst hold" [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $hold_paths]]

foreach query [lrange $unmatched 0 9] {
    puts "error: matches nothing: $query"
}
foreach line [lrange [split $setup_text \n] 0 9] {
    puts "error: check_setup: $line"
}
foreach name [lrange $unannotated 0 9] {
    puts "error: no parasitics: $name"
}
if {[llength $unmatched] > 0 || $setup_text ne "" || [llength $unannotated] > 0} {
    fail "$sdc does not read cleanly with the hand-off netlist and SPEF"
}
puts "SDC CHECK PASS for mode $mode"
