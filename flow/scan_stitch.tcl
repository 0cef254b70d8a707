# ============================================================================
# scan_stitch.tcl   Stitch the scan flops into 16 chains by clock leaf
# ============================================================================

# Run on the placed design once the clock tree is built. Every SDFHx1 that
# scan_swap.tcl made is put on a chain except the synchronizer flops
# (instances under a *_sync module), so no chain starts, passes or ends on a
# synchronizer stage. The reset synchronizers are DFFASRHQNx1 and were never
# swapped. Chains 0 to 14 hold the clk flops and chain 15 the reg_clk flops,
# so no chain mixes the two clocks and none needs a lockup latch.
#
# Order: the flops on one clock leaf net follow each other, each time to the
# nearest flop left on that leaf. The leaves are walked by their centres in
# a serpentine of 10 um bands, west to east and back, and the walk is cut
# into 15 chains of nearly equal length. A shift hop between two leaves
# sees the skew and the derated uncommon clock path of both branches, a hop
# within a leaf sees neither, so location alone cost thousands of hold
# buffers on SI. SDFHx1 has only QN, so every flop inverts the shifted bit;
# scan_out[c] is the last flop's QN.

set db    [ord::get_db]
set block [ord::get_db_block]

set clock_chains 15
set reg_chain    15

# ----------------------------------------------------------------------------
# Clock domain of a flop: follow its CLK net back through clock gates and
# buffers to a clock port.
# ----------------------------------------------------------------------------

proc icov_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Collect the flops
# ----------------------------------------------------------------------------

set clk_flops {}
set reg_flops {}
set skipped_sync 0
foreach inst [$block getInsts] {
    if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {_sync\.} [$inst getName]]} {
        incr skipped_sync
        continue
    }
    set port [icov_clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk     { lappend clk_flops $inst }
        reg_clk { lappend reg_flops $inst }
        default { error "scan stitch: [$inst getName] has no clock port ($port)" }
    }
}
puts "Scan stitch: [llength $clk_flops] clk flops, [llength $reg_flops] reg_clk flops,\
    $skipped_sync synchronizer flops left off"
if {[llength $clk_flops] == 0 || [llength $reg_flops] == 0} {
    error "scan stitch: a clock domain has no scan flops"
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

proc icov_nearest_walk {insts x y} {
    set left {}
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        lappend left [list $ix $iy $inst]
    }
    set walk {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            lassign $item ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend walk $inst
        set left [lreplace $left $best $best]
    }
    return $walk
}

proc icov_leaf_order {insts band} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    set keyed {}
    dict for {net members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set row [expr {($sum_y / $count) / $band}]
        set centre_x [expr {$sum_x / $count}]
        set key [expr {($row % 2) ? -$centre_x : $centre_x}]
        lappend keyed [list $row $key $members]
    }

    set ordered {}
    set x 0
    set y 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set walk [icov_nearest_walk [lindex $item 2] $x $y]
        lappend ordered {*}$walk
        lassign [[lindex $walk end] getLocation] x y
    }
    return $ordered
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]

# scan_swap.tcl kept repair off the SI tie; stitching now takes it apart.
set scan_tie [$block findNet scan_tie]
if {$scan_tie eq "NULL"} {
    error "scan stitch: no scan_tie net; was scan_swap.tcl run?"
}
$scan_tie setDoNotTouch 0

set clk_order [icov_leaf_order $clk_flops $band]
set reg_order [icov_leaf_order $reg_flops $band]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc icov_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc icov_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# A long hop and the chain's end get a BUFx2 beside the driving flop. SDFHx1
# has only QN, so the wire and the port otherwise load the functional output:
# on the R10 tree, ending a chain on u_synth.acc_real_sum_q[10] took its QN
# from 95 to 215 ps.
proc icov_hop_driver {flop net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name "[$flop getName]_scan_hop"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Each scan input meets a BUFx2 beside its pin, inside the core, before any
# flop, and each scan output leaves through one: signoff's port check wants a buffer between every switching port and
# its logic, and the flow's buffer_ports ran before the chains existed (run
# R10: 22 ports, scan_in among them, met logic with no buffer). Detailed
# placement legalizes it.
proc icov_port_buffer {bterm net} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   "[regsub -all {[\[\]]} [$bterm getName] _]port_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Each scan input then passes a hold buffer (HB2xp67, about 30 ps at FF)
# placed at the chain's first flop. The input's minimum delay is 0 against
# the mean clock arrival, and chain heads sit on gate copies clocked up to
# 35 ps after it, so these are the shortest port paths of the block. In
# run R15 the tree stage's repair saw +15 ps on scan_in[0] and passed it,
# while sign-off, on its extraction and with its own reference register,
# read -7.2 ps at FF (the only hold miss); scan_in[12] stood at +6.0 ps.
# Shift setup on these paths had 261 ps to spare at SS.
proc icov_scan_in_delay {chain net flop} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
    set name   "scan_in_${chain}_delay"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc icov_stitch {chain flops hop_limit} {
    set block [ord::get_db_block]

    # scan_in[c] to the first flop's SI
    set in_bterm [icov_port_net "scan_in\[$chain\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_bterm connect $in_net
    }
    set previous [icov_port_buffer $in_bterm $in_net]
    set previous [icov_scan_in_delay $chain $previous [lindex $flops 0]]
    set previous_flop ""
    set hops 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        if {$previous_flop ne ""} {
            lassign [$previous_flop getLocation] x1 y1
            lassign [$flop getLocation] x2 y2
            if {abs($x1 - $x2) + abs($y1 - $y2) > $hop_limit} {
                set previous [icov_hop_driver $previous_flop $previous]
                incr hops
            }
        }
        $si connect $previous
        set previous [icov_output_net $flop]
        set previous_flop $flop
    }

    # The last QN to scan_out[c] through a buffer beside the flop, which keeps
    # the port's load off it, and a second beside the pin. With the first
    # alone the port was driven from up to 231 um away (run R16: 105.7 ps of
    # wire and 352 ps of slew at scan_out[3] at SS), and the timing view,
    # which lumps the port's net into one capacitance, was 26.0 ps early.
    # The old tie of the port is removed if it is unused.
    set out_bterm [icov_port_net "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    set hop [icov_hop_driver [lindex $flops end] $previous]
    $out_bterm connect [icov_port_buffer $out_bterm $hop]
    if {$old_net ne "NULL"} {
        icov_remove_if_undriven_load $old_net
    }
    return $hops
}

# A tie net left without loads goes, with its tie cell
proc icov_remove_if_undriven_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            lappend drivers [$it getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

set hop_limit [expr {10 * [$block getDbUnitsPerMicron]}]
set total [llength $clk_order]
set lengths {}
set hops 0
for {set c 0} {$c < $clock_chains} {incr c} {
    set first [expr {($c * $total) / $clock_chains}]
    set last  [expr {(($c + 1) * $total) / $clock_chains - 1}]
    set flops [lrange $clk_order $first $last]
    incr hops [icov_stitch $c $flops $hop_limit]
    lappend lengths [llength $flops]
}
incr hops [icov_stitch $reg_chain $reg_order $hop_limit]
lappend lengths [llength $reg_order]

puts "Scan stitch: chain lengths $lengths"
puts "Scan stitch: $hops hops over 10 um driven by a buffer"

# The SI tie now feeds only the synchronizer flops, whose SI stays low.
icov_remove_if_undriven_load $scan_tie
set scan_tie [$block findNet scan_tie]
if {$scan_tie ne "NULL"} {
    $scan_tie setDoNotTouch 1
}
