# ============================================================================
# handoff_early_view.tcl   Earliest clock-to-output view of one corner
# ============================================================================

# write_timing_model gives each output one clock-to-output table, from its
# latest path, so a top that reads only that view judges hold on the
# outputs against the late delay. This copy of the view holds the earliest
# arrival and slew at the same loads instead, for read_liberty -min at the
# top. Every other line of the view is copied unchanged.

set late_view  $out/icov_$corner_name.lib
set early_view $out/icov_${corner_name}_min.lib
if {![file readable $late_view]} {
    fail "cannot read $late_view"
}
set file [open $late_view]
set lines [split [read $file] "\n"]
close $file

# ----------------------------------------------------------------------------
# Output tables of the late view
# ----------------------------------------------------------------------------

# Each output pin has one timing group, against one clock, whose four
# tables share one load index.
set tables {cell_rise cell_fall rise_transition fall_transition}
set pin ""
set direction ""
set table ""
set outputs [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set direction ""
        set table ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> clock]} {
        if {[dict exists $outputs $pin]} {
            fail "$pin has more than one timing group in $late_view"
        }
        dict set outputs $pin clock $clock
    } elseif {$direction eq "output" && [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        if {$table ni $tables} {
            fail "$pin has an unexpected table $table in $late_view"
        }
    } elseif {$direction eq "output" && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        set index [lmap value [split $index ,] { string trim $value }]
        if {[dict exists $outputs $pin loads] && [dict get $outputs $pin loads] ne $index} {
            fail "$pin has tables on different loads in $late_view"
        }
        dict set outputs $pin loads $index
    }
}
if {[dict size $outputs] == 0} {
    fail "no output timing in $late_view"
}
dict for {pin entry} $outputs {
    if {![dict exists $entry clock] || ![dict exists $entry loads]} {
        fail "$pin has no clock or no load index in $late_view"
    }
}

# ----------------------------------------------------------------------------
# Earliest arrival and slew at each load
# ----------------------------------------------------------------------------

# Each output takes the loads of its own index, all outputs at once, load
# by load; the arrival counts from the clock's edge at its port, as in the
# late view. The late view carries none of the constraints' derates (it
# equals the block's timing without them, make handoff-check), so they are
# removed here too.
unset_timing_derate

# clk and reg_clk have no common period, and each query between them says
# so; the constraints cut hold between the two clocks.
suppress_message STA 1010
set early [dict create]
set steps [llength [dict get [lindex [dict values $outputs] 0] loads]]
for {set step 0} {$step < $steps} {incr step} {
    dict for {pin entry} $outputs {
        set_load -pin_load [lindex [dict get $entry loads] $step] [get_ports $pin]
    }
    dict for {pin entry} $outputs {
        set port [get_ports $pin]
        foreach edge {rise fall} {
            set paths [find_timing_paths -from [get_clocks [dict get $entry clock]] -${edge}_to $port \
                           -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                fail "no early path from [dict get $entry clock] to $pin ($edge)"
            }
            set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
            dict lappend early "$pin cell_$edge" [format %.5f $arrival]
            dict lappend early "$pin ${edge}_transition" [format %.5f [get_property $port slew_min_$edge]]
        }
    }
}

# ----------------------------------------------------------------------------
# Early view
# ----------------------------------------------------------------------------

set pin ""
set direction ""
set table ""
set renamed 0
set replaced 0
set file [open $early_view w]
foreach line $lines {
    if {[regexp {^(\s*library\s*\()(\w+)(\).*)$} $line -> head name tail] && $name eq "icov_$corner_name"} {
        set line "$head${name}_min$tail"
        incr renamed
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set direction ""
        set table ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    } elseif {$direction eq "output" && $table ne "" && [regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail]} {
        set line "$head[join [dict get $early "$pin $table"] {,}]$tail"
        incr replaced
    }
    puts $file $line
}
close $file
if {$renamed != 1} {
    fail "the library of $late_view is not named icov_$corner_name"
}
if {$replaced != 4 * [dict size $outputs]} {
    fail "$replaced output tables replaced in $early_view, expected [expr {4 * [dict size $outputs]}]"
}
puts "hand-off: $early_view ([dict size $outputs] outputs, earliest paths)"
