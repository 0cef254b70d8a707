# ============================================================================
# clock_report.tcl   Clock insertion delay and skew by sink group
# ============================================================================

set check_name "clock report"
source [file join [file dirname [info script]] sta_setup.tcl]

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

# A sink's clock is the one whose arrival it carries; a gated flop is one
# whose clock net is driven by a clock gate or by a tree buffer below one.
proc gated_sink {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set block [ord::get_db_block]
set samples [dict create]
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set group sram
        set pin clk
    } elseif {[string match ICG* $master]} {
        set group gate
        set pin CLK
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set pin CLK
        set group [expr {[gated_sink [$inst findITerm CLK]] ? "gated flop" : "flop"}]
    } else {
        continue
    }
    set name "[$inst getName]/$pin"
    set sta_pin [get_pins -quiet $name]
    if {$sta_pin eq ""} {
        lappend missing $name
        continue
    }
    set clocks [get_property $sta_pin clocks]
    if {[llength $clocks] == 0} {
        lappend missing $name
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        lappend missing $name
        continue
    }
    dict lappend samples "$clock|$group" $arrival
}
if {[llength $missing] > 0} {
    puts "Sinks without a clock arrival: [llength $missing]"
    foreach name [lrange $missing 0 9] {
        puts "  $name"
    }
    fail "[llength $missing] clock sinks carry no clock"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock insertion delay at $::env(ICOV_CORNER) ($parasitics), ps"
puts [format "%-8s %-11s %7s %8s %8s %8s %8s" clock group sinks min mean max spread]
foreach clock {clk reg_clk} {
    set low ""
    set high ""
    foreach group {flop "gated flop" sram gate} {
        set key "$clock|$group"
        if {![dict exists $samples $key]} {
            continue
        }
        set values [lsort -real [dict get $samples $key]]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set count [llength $values]
        set min [lindex $values 0]
        set max [lindex $values end]
        puts [format "%-8s %-11s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count \
            $min [expr {$sum / $count}] $max [expr {$max - $min}]]
        if {$group ne "gate"} {
            if {$low eq "" || $min < $low} { set low $min }
            if {$high eq "" || $max > $high} { set high $max }
        }
    }
    if {$low eq ""} {
        fail "clock $clock has no sinks"
    }
    puts [format "%-8s skew over flops and SRAMs %.1f ps (insertion %.1f to %.1f)" \
        $clock [expr {$high - $low}] $low $high]
}
report_clock_skew -setup
report_clock_skew -hold
