# ============================================================================
# cts_pre.tcl   Ahead of the clock tree: gate copies, SRAM pins, wire RC
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_clone.tcl]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops. The SRAM clock pins are taken off clk here and hung on a leaf of
# the register tree by cts_post.tcl.
set ::icov_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts_pre: macro [$inst getName] has no connected clk pin"
    }
    lappend ::icov_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts_pre: [llength $::icov_sram_clock_pins] SRAM clock pins taken off for the tree"
if {[llength $::icov_sram_clock_pins] != 6} {
    error "cts_pre: expected 6 SRAM clock pins"
}

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on
# M5 and above (MIN_CLK_ROUTING_LAYER is M4), so the tree is built on M5's RC.
set_wire_rc -clock -layer M5
