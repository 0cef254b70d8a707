# ============================================================================
# path_groups.tcl   Worst slack of path groups broadcast and stall
# ============================================================================

set check_name "path groups"
source [file join [file dirname [info script]] sta_setup.tcl]

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set worst 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    puts [format "Design %-5s worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
        [expr {$check eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
}

set failed 0
puts "Path groups at $::env(ICOV_CORNER), mode $mode ($parasitics), ps"
puts [format "%-10s %-6s %9s  %s" group check slack endpoint]
foreach group {broadcast stall} {
    foreach check {max min} {
        set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "group $group has no $check path"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "%-10s %-6s %9.1f  %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
            $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}
foreach group {broadcast stall} {
    report_checks -path_group $group -path_delay max -format full -digits 1
}
if {$failed} {
    fail "a path group has negative slack"
}
puts "PATH GROUPS PASS"
