# ============================================================================
# unit_slack.tcl   Worst setup slack by unit and path class
# ============================================================================

# Runs under OpenROAD on a placed database (ICOV_ODB, wires estimated from
# placement) or under OpenSTA on a synthesized netlist (ICOV_NETLIST, no
# wires). Both read the SS views and the functional constraints. A netlist
# of one unit (ICOV_TOP) gets the clock, uncertainty and derates of those
# constraints, and its inputs arrive one clock-to-output after the edge.

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc      [expr {[info exists ::env(ICOV_SDC)] ? $::env(ICOV_SDC) : "constraints/func.sdc"}]
set limit    [expr {[info exists ::env(ICOV_SLACK_MAX)] ? $::env(ICOV_SLACK_MAX) : 200}]
set rows     [expr {[info exists ::env(ICOV_ROWS)] ? $::env(ICOV_ROWS) : 40}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The SRAM-row variants and the fake flop view are not used by the flow.
foreach lib [glob $platform/lib/NLDM/*_SS_nldm*.lib*] {
    if {[string match "*SRAM*" $lib] || [string match "*DFFHQN*FAKE*" $lib]} {
        continue
    }
    read_liberty $lib
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$ram.lib
}

if {[info exists ::env(ICOV_ODB)]} {
    read_db $::env(ICOV_ODB)
    read_sdc $sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {[info exists ::env(ICOV_NETLIST)] && [info exists ::env(ICOV_TOP)]} {
    read_verilog $::env(ICOV_NETLIST)
    link_design $::env(ICOV_TOP)
    create_clock -name clk -period 943 [get_ports clk]
    set_clock_uncertainty -setup 28 [get_clocks clk]
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
    set_input_delay 60 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock clk [all_outputs]
    set_load 2 [all_outputs]
} elseif {[info exists ::env(ICOV_NETLIST)]} {
    read_verilog $::env(ICOV_NETLIST)
    link_design icov
    read_sdc $sdc
} else {
    puts "UNIT SLACK FAIL: neither ICOV_ODB nor ICOV_NETLIST is set"
    exit 1
}

# ----------------------------------------------------------------------------
# Totals and path groups
# ----------------------------------------------------------------------------

report_tns -digits 1
report_wns -digits 1
set groups [expr {[info exists ::env(ICOV_TOP)] ? {clk} : {clk broadcast stall}}]
foreach group $groups {
    if {![sta::is_path_group_name $group]} {
        puts "UNIT SLACK FAIL: path group $group is not defined"
        exit 1
    }
    set worst [find_timing_paths -path_group $group -path_delay max]
    if {[llength $worst] == 0} {
        puts "UNIT SLACK FAIL: path group $group has no path"
        exit 1
    }
    puts [format "group %-10s %8.1f" $group [get_property [lindex $worst 0] slack]]
}

# ----------------------------------------------------------------------------
# Worst path of each unit and of each class
# ----------------------------------------------------------------------------

# A class is a start and end register with the bit indices and lane numbers
# replaced by *, so the eleven copies of a lane path count once.
set paths [find_timing_paths -path_delay max -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max $limit]
set units   [dict create]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} $start {[*]} start
    regsub -all {\[[0-9]+\]} $end {[*]} end
    regsub {^([^./]+(\.gen_lane\[\*\])?).*} $end {\1} unit

    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0]
    }
    lassign [dict get $units $unit] worst count
    dict set units $unit [list [expr {min($worst, $slack)}] [incr count]]
    set class "$start -> $end"
    if {![dict exists $classes $class] || $slack < [dict get $classes $class]} {
        dict set classes $class $slack
    }
}

puts "units, endpoints below $limit ps"
set list {}
dict for {unit value} $units {
    lappend list [list {*}$value $unit]
}
foreach item [lsort -real -index 0 $list] {
    puts [format "  %8.1f %7d  %s" {*}$item]
}

puts "classes"
set list {}
dict for {class slack} $classes {
    lappend list [list $slack $class]
}
foreach item [lrange [lsort -real -index 0 $list] 0 [expr {$rows - 1}]] {
    puts [format "  %8.1f  %s" {*}$item]
}
