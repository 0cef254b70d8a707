# ============================================================================
# handoff_check_liberty.tcl   Port slack of the block or its timing view
# ============================================================================

# Environment: ICOV_VIEW (block: the netlist with its SPEF; model: the
# late and early Liberty views in a one-instance wrapper), ICOV_CORNER_TAG (SS, TT or FF),
# ICOV_HANDOFF (the hand-off folder), ICOV_SLACKS (table written),
# ICOV_LIBERTY_COPIES (a folder for Liberty copies, block only).

proc fail {message} {
    puts "LIBERTY CHECK FAIL: $message"
    exit 1
}

foreach name {ICOV_VIEW ICOV_CORNER_TAG ICOV_HANDOFF ICOV_SLACKS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set view    $::env(ICOV_VIEW)
set corner  $::env(ICOV_CORNER_TAG)
set handoff $::env(ICOV_HANDOFF)
set netlist $handoff/icov.v
foreach path [list $netlist $handoff/icov_$corner.lib $handoff/icov_${corner}_min.lib $handoff/icov_$corner.spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Ports and bus widths from the netlist's module header
set file [open $netlist]
set ports {}
while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
        lappend ports [list $direction $name $high $low]
    }
}
close $file
if {[llength $ports] == 0} {
    fail "no ports in the header of $netlist"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$view eq "block"} {
    source [file join [file dirname [info script]] corner_liberty.tcl]
    if {[catch {read_corner_liberty $corner $::env(ICOV_LIBERTY_COPIES)} message]} {
        fail $message
    }
    read_verilog $netlist
    link_design icov
    read_spef $handoff/icov_$corner.spef
} elseif {$view eq "model"} {
    read_liberty -max $handoff/icov_$corner.lib
    read_liberty -min $handoff/icov_${corner}_min.lib
    set wrapper [file rootname $::env(ICOV_SLACKS)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module icov_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
    foreach port $ports {
        lassign $port direction name high low
        puts $file "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
    }
    puts $file "  icov u_icov ([join [lmap port $ports { format ".%s(%s)" [lindex $port 1] [lindex $port 1] }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design icov_top
} else {
    fail "ICOV_VIEW must be block or model"
}

# ----------------------------------------------------------------------------
# Constraints shared by both views
# ----------------------------------------------------------------------------

# Every data port is timed from zero against its own clock at the port, so
# the block's slack and the view's arcs meet on the same terms. The view
# has no derates and no crossings, so neither does this.
create_clock -name clk     -period 943  [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk
set_case_analysis 0 [get_ports scan_en]

set_load 4  [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

set register_ports [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] scan_in[15] scan_out[15] reg_rst_n}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk}} {
        continue
    }
    set clock [expr {$port in $register_ports ? "reg_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------

# The worst path from each input and to each output, or none
proc worst {port direction check} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [get_property [lindex $paths 0] slack]
}

set file [open $::env(ICOV_SLACKS) w]
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk}} {
        continue
    }
    set direction [get_property $port direction]
    puts $file "$name\t$direction\t[worst $port $direction max]\t[worst $port $direction min]"
    incr timed
}
close $file
puts "liberty check: $view at $corner, $timed ports written to $::env(ICOV_SLACKS)"
