# ============================================================================
# gate_clone.tcl   One clock gate copy for each local flop cluster
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set cluster_size  20
set cluster_span  [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_master   [$db findMaster ICGx4_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Flop clusters
# ----------------------------------------------------------------------------

# Items are {x y iterm}. A set is halved at its median across the longer
# side of its box until it holds at most size pins within span (half the
# box perimeter).
proc icov_clusters {items size span} {
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $size && $width + $height <= $span} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [icov_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [icov_clusters [lrange $sorted $half end] $size $span]]
}

proc icov_centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    set count [llength $items]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
set enable_pins [dict create]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            error "gate clone: [$gate getName] drives [[$iterm getInst] getName], not a flop"
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $x $y $iterm]
    }
    if {[llength $items] == 0} {
        continue
    }

    # The gate itself keeps the first cluster, and each other cluster gets a
    # copy on the same clock, enable and test enable. The tree builder does
    # not touch these nets, so they are marked as clock nets here for routing.
    set clusters [icov_clusters $items $cluster_size $cluster_span]
    $gate swapMaster $gate_master
    $gated_net setSigType CLOCK
    set number 0
    foreach cluster $clusters {
        if {$number == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_local_$number"
            set copy [odb::dbInst_create $block $gate_master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_local_$number"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        lassign [icov_centre $cluster] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict lappend enable_pins [$gate getName] [list $x $y [$copy findITerm ENA]]
        incr number
    }
}
puts "gate clone: [llength $gates] clock gates, $copies copies added"

# ----------------------------------------------------------------------------
# Enable trees
# ----------------------------------------------------------------------------

# Each enable now reaches every copy of its gate. Left to repair_design, a
# spread enable became a daisy chain of a dozen BUFx2 (575 ps), so the
# copies' enable pins get a buffer tree of their own, built from the copies
# up: a buffer for each cluster of at most enable_fanout pins, placed at its
# centre, until the driver's net is left with that many. The span doubles
# at each level, so the levels always shrink.
set enable_fanout  8
set enable_span    [expr {60 * [$block getDbUnitsPerMicron]}]
set enable_master  [$db findMaster BUFx4_ASAP7_75t_L]

set buffers 0
dict for {name pins} $enable_pins {
    set net [[lindex $pins 0 2] getNet]
    set level 0
    set span $enable_span
    while {[llength $pins] > $enable_fanout} {
        set upper {}
        set number 0
        foreach cluster [icov_clusters $pins $enable_fanout $span] {
            set buffer_name "${name}_enable_${level}_$number"
            set buffer [odb::dbInst_create $block $enable_master $buffer_name]
            set output [odb::dbNet_create $block $buffer_name]
            [$buffer findITerm Y] connect $output
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            lassign [icov_centre $cluster] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend upper [list $x $y [$buffer findITerm A]]
            incr number
            incr buffers
        }
        set pins $upper
        set span [expr {2 * $span}]
        incr level
    }
}
puts "gate clone: $buffers enable buffers"

# The tree's own legalization places the new cells. The clock nets are still
# ideal here, so repair_design works on the data side only.
estimate_parasitics -placement
repair_design_helper
