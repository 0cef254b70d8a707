# ============================================================================
# cts_post.tcl   After the clock tree: SRAM clocks, chains, constraints, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# The root of an ungated leaf net: follow buffers back to a port. A clock
# gate on the way means a gated branch, which an SRAM must not share.
proc icov_ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "clk"}]
            }
        }
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
                break
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Flop clock pins with their locations
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y [$pin getNet]]
}

foreach entry $::icov_sram_clock_pins {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    set box  [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    set ranked {}
    foreach sink $sinks {
        lassign $sink x y net
        lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] $net]
    }
    set chosen ""
    foreach item [lsort -integer -index 0 $ranked] {
        set net [lindex $item 1]
        if {[icov_ungated_leaf $net]} {
            set chosen $net
            set distance [lindex $item 0]
            break
        }
    }
    if {$chosen eq ""} {
        error "cts_post: no ungated clk leaf for $name"
    }

    # One level above the leaf, so the SRAM clocks about one buffer ahead of
    # its flops. Its read data then gains setup time and its inputs, which
    # need 50 ps of hold, gain hold margin.
    foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[$iterm getInst] findITerm A]
            if {$parent ne "NULL" && [$parent getNet] ne "NULL"} {
                set chosen [$parent getNet]
            }
        }
    }

    # The SRAM's clock pin (25 fF) and its wire, up to 80 um long, hang on a
    # buffer of their own. The buffer stands beside the driver of the chosen
    # net and is driven from the net above it, so the SRAM still clocks at
    # the chosen net's time while the leaf buffers on that net no longer carry
    # its load. In run R13 two SRAMs on one such net (clknet_5_13_0) made its
    # leaves' flops the latest port registers, +62 to +69 ps after the mean at
    # SS routed, and in run R15's first global route +81 ps.
    set level_buffer ""
    foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} {
            set level_buffer [$iterm getInst]
        }
    }
    set above ""
    if {$level_buffer ne "" && [string match BUF* [[$level_buffer getMaster] getName]]} {
        set above [[$level_buffer findITerm A] getNet]
    }
    if {$above eq "" || $above eq "NULL"} {
        error "cts_post: no net above [$chosen getName] for $name"
    }
    set buffer [odb::dbInst_create $block [$level_buffer getMaster] "${name}_clock_buffer"]
    set buffered [odb::dbNet_create $block "${name}_clock"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$level_buffer getLocation]
    $buffer setPlacementStatus PLACED
    $pin connect $buffered
    puts "cts_post: $name clk on a buffer beside the driver of net [$chosen getName],\
        [format %.1f [expr {$distance / 1000.0}]] um from its nearest flop"
}

# ----------------------------------------------------------------------------
# Scan chains, stitched by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# SDC_FILE is gone by this stage; ICOV_SDC names the same file.
if {![info exists ::env(ICOV_SDC)]} {
    error "cts_post: ICOV_SDC is not set"
}
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(ICOV_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------

# The constraints stay as read: their reference register sits at the mean,
# which the moves shift by about 0.1 ps. Reading them again after
# sta::clear_sta stops at the port budgets' guard in the SDC, since the input
# delays with a reference pin are remembered across the clear.
source [file join [file dirname [info script]] port_skew.tcl]

report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 10 -max_passes 500 -verbose
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
