# ============================================================================
# handoff_sdc.tcl   Mode constraints resolved for integration
# ============================================================================

set check_name "hand-off constraints"

proc fail {message} {
    puts "[string toupper $::check_name] FAIL: $message"
    exit 1
}

foreach name {ICOV_ODB ICOV_MODE ICOV_SPEF_DIR ICOV_SDC_OUT ICOV_LIBERTY_COPIES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode   $::env(ICOV_MODE)
set source [file join [file dirname [info script]] .. constraints $mode.sdc]
if {![file readable $source]} {
    fail "no constraints for mode $mode"
}

# ----------------------------------------------------------------------------
# Layout at every corner
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival.
# With all corners loaded, at_mean_arrival picks one register that is near
# the mean at each of them, so one file serves every corner.
source [file join [file dirname [info script]] corner_liberty.tcl]
set corners {SS TT FF}
read_db $::env(ICOV_ODB)
define_corners {*}$corners
foreach corner $corners {
    if {[catch {read_corner_liberty $corner $::env(ICOV_LIBERTY_COPIES) $corner} message]} {
        fail $message
    }
}
foreach corner $corners {
    set spef $::env(ICOV_SPEF_DIR)/$corner.spef
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
unset -nocomplain ::env(ICOV_SCAN_EN_FREE)
read_sdc $source

# ----------------------------------------------------------------------------
# Text with the references resolved
# ----------------------------------------------------------------------------

set file [open $source]
set text [read $file]
close $file

# Clock arrival references become the register pin chosen in this session.
set references {}
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
    if {[dict exists $references $match]} {
        continue
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "at_mean_arrival $clock gives no reference pin; is the clock propagated?"
    }
    set pin [get_full_name [lindex $words $at+1]]
    dict set references $match "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts "hand-off: $clock arrives for the port budgets as at $pin"
}

# Each top-level if becomes the branch that this session takes, since the
# flow's variables (ICOV_SCAN_EN_FREE, clock_tree_built) mean nothing outside.
proc branch_taken {command} {
    set words [lrange $command 1 end]
    while {[llength $words] > 0} {
        if {[lindex $words 0] eq "else"} {
            return [lindex $words 1]
        }
        lassign $words condition body
        if {[uplevel #0 [list expr $condition]]} {
            return $body
        }
        set words [lrange $words 2 end]
        if {[lindex $words 0] eq "elseif"} {
            set words [lrange $words 1 end]
        }
    }
    return ""
}

proc dedent {body} {
    set lines [split [string trim $body \n] \n]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line spaces
            set indent [expr {min($indent, [string length $spaces])}]
        }
    }
    return [join [lmap line $lines { string range $line $indent end }] \n]
}

set output {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set trimmed [string trim $command]
    if {[regexp {^source\s+/opt/signoff/sdc\.tcl$} $trimmed]} {
        set command ""
        continue
    }
    if {[regexp {^if\s} $trimmed]} {
        set body [branch_taken $trimmed]
        if {$body ne ""} {
            lappend output [dedent $body]
        }
    } else {
        lappend output [string trimright $command \n]
    }
    set command ""
}
set resolved [string map $references [join $output \n]]

foreach word {at_mean_arrival ::env clock_tree_built /opt/} {
    if {[string first $word $resolved] >= 0} {
        fail "'$word' is left in the resolved constraints"
    }
}
if {[regexp -line {^\s*source\s} $resolved]} {
    fail "the resolved constraints still source a file"
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

set rule "# [string repeat = 76]"
if {![regexp "^$rule\n# \\S+ +(\[^\n\]*)\n$rule\n" $resolved banner title]} {
    fail "constraints/$mode.sdc has no banner"
}
set resolved [string range $resolved [string length $banner] end]
set file [open $::env(ICOV_SDC_OUT) w]
puts $file "$rule\n# [file tail $::env(ICOV_SDC_OUT)]   $title, resolved for integration\n$rule\n"
puts $file "# Written by scripts/handoff_sdc.tcl from constraints/$mode.sdc and the\
    database\n# $::env(ICOV_ODB). Each clock arrival reference is resolved to a\
    register\n# pin, and each branch on a flow variable to the one taken after\
    the clock tree."
puts $file [string trimright $resolved \n]
close $file
puts "hand-off: $::env(ICOV_SDC_OUT)"
