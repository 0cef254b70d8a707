# ============================================================================
# scan_swap.tcl   Plain flops to mux-D scan flops
# ============================================================================

# The flow's scan_replace fails on ASAP7, so the swap is done in odb. Every
# DFFHQNx* becomes SDFHx1 of the same Vt with SE on scan_en. SI is tied low
# until the chains are stitched after global placement. The reset
# synchronizers are DFFASRHQNx1 and stay off the chains.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Scan input tie
# ----------------------------------------------------------------------------

# One tie cell holds every SI until stitching replaces it
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_tie
    incr swapped
}

# Repair must not buffer the tie net, which stitching removes.
$scan_tie setDoNotTouch 1
puts "Scan swap: $swapped flops now SDFHx1"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Path groups that named the old flops were left empty when those flops were
# destroyed, and the flow would write them out so. The constraints are read
# again from a clean state.
sta::clear_sta
read_sdc $::env(ICOV_SDC)
