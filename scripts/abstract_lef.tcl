# ============================================================================
# abstract_lef.tcl   LEF abstract of the L-shaped block
# ============================================================================

# Sourced by handoff_views.tcl with the database, the constraints and out
# set. write_abstract_lef gives only the bounding box and lays its
# obstructions over the notch, so the abstract is written here.

if {![info exists ::env(ICOV_NOTCH)]} {
    fail "ICOV_NOTCH is not set"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $::env(ICOV_NOTCH) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set die_x   [$die xMax]
set die_y   [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0 || $notch_x >= $die_x || $notch_y >= $die_y} {
    fail "the notch $::env(ICOV_NOTCH) does not cut the die's north-east corner"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_text {rect} {
    return "RECT [um [lindex $rect 0]] [um [lindex $rect 1]] [um [lindex $rect 2]] [um [lindex $rect 3]] ;"
}

# Rectangles covering the union of outer less the union of holes, over a
# grid of every coordinate used. Runs are merged along x, then rows with the
# same runs along y.
proc rect_difference {outer holes} {
    set xs {}
    set ys {}
    foreach rect [concat $outer $holes] {
        lassign $rect x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set column [dict create]
    set index 0
    foreach x $xs { dict set column $x $index; incr index }
    set row [dict create]
    set index 0
    foreach y $ys { dict set row $y $index; incr index }

    array set cell {}
    foreach {rects value} [list $outer 1 $holes 0] {
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            for {set j [dict get $row $y1]} {$j < [dict get $row $y2]} {incr j} {
                for {set i [dict get $column $x1]} {$i < [dict get $column $x2]} {incr i} {
                    set cell($i,$j) $value
                }
            }
        }
    }

    set result {}
    set open {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set runs {}
        set start -1
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set covered [expr {$i < [llength $xs] - 1 && [info exists cell($i,$j)] && $cell($i,$j)}]
            if {$covered && $start < 0} {
                set start $i
            } elseif {!$covered && $start >= 0} {
                lappend runs [list [lindex $xs $start] [lindex $xs $i]]
                set start -1
            }
        }
        set next {}
        foreach run $runs {
            if {[dict exists $open $run]} {
                dict set next $run [dict get $open $run]
            } else {
                dict set next $run [lindex $ys $j]
            }
        }
        dict for {run bottom} $open {
            if {![dict exists $next $run]} {
                lappend result [list [lindex $run 0] $bottom [lindex $run 1] [lindex $ys $j]]
            }
        }
        set open $next
    }
    dict for {run bottom} $open {
        lappend result [list [lindex $run 0] $bottom [lindex $run 1] [lindex $ys end]]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set supply_level 1000
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set supply_level [expr {min($supply_level, [$layer getRoutingLevel])}]
            }
        }
    }
    if {[llength $shapes] == 0} {
        fail "port [$bterm getName] has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [list $bterm $shapes]
    } else {
        lappend signal_pins [list $bterm $shapes]
    }
}
if {[llength $supply_pins] == 0} {
    fail "no supply pins in the database"
}

# Shapes inside another shape of the same pin and layer are left out
# (pdngen adds a short stub where each strap meets the die edge).
proc outermost {shapes} {
    set kept {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set inside 0
        foreach other $shapes {
            lassign $other other_layer a1 b1 a2 b2
            if {$other ne $shape && $other_layer eq $layer
                && $a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $shape
        }
    }
    return [lsort -unique $kept]
}

proc pin_text {bterm shapes use} {
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set text "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n"
    set layer ""
    foreach shape [lsort -index 0 $shapes] {
        if {[lindex $shape 0] ne $layer} {
            set layer [lindex $shape 0]
            append text "      LAYER $layer ;\n"
        }
        append text "        [rect_text [lrange $shape 1 end]]\n"
    }
    append text "    END\n  END [$bterm getName]\n"
    return $text
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer below the supply pins is obstructed over the L, less
# a cut around each signal pin on that layer: the pin's own depth, widened
# by the layer's spacing on either side along the edge, so the chip's router
# can reach it from outside. A wider cut would uncover the block's own wires
# on the next track (run R10).
set outline [list [list 0 0 $die_x $notch_y] [list 0 $notch_y $notch_x $die_y]]
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
        continue
    }
    set spacing [$layer getSpacing]
    set holes {}
    foreach pin $signal_pins {
        foreach shape [lindex $pin 1] {
            lassign $shape name x1 y1 x2 y2
            if {$name ne [$layer getName]} {
                continue
            }
            if {$x2 - $x1 > $y2 - $y1} {
                lappend holes [list $x1 [expr {$y1 - $spacing}] $x2 [expr {$y2 + $spacing}]]
            } else {
                lappend holes [list [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] $y2]
            }
        }
    }
    lappend obstructions [$layer getName] [rect_difference $outline $holes]
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

set lef [open $out/icov.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO icov"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN icov 0 0 ;"
puts $lef "  SIZE [um $die_x] BY [um $die_y] ;"
foreach pin $signal_pins {
    lassign $pin bterm shapes
    set use [expr {[$bterm getName] in $clock_ports ? "CLOCK" : "SIGNAL"}]
    puts -nonewline $lef [pin_text $bterm [outermost $shapes] $use]
}
foreach pin $supply_pins {
    lassign $pin bterm shapes
    puts -nonewline $lef [pin_text $bterm [outermost $shapes] [$bterm getSigType]]
}

puts $lef "  OBS"
set count 0
foreach {name rects} $obstructions {
    puts $lef "    LAYER $name ;"
    foreach rect $rects {
        puts $lef "      [rect_text $rect]"
        incr count
    }
}

# The OVERLAP layer gives the outline of a block that is not a rectangle
# (LEF 5.8). It comes last, because a reader whose technology LEF lacks the
# layer (the kit's has it commented out) skips the rest of OBS after it.
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON 0 0 [um $die_x] 0 [um $die_x] [um $notch_y] [um $notch_x] [um $notch_y] [um $notch_x] [um $die_y] 0 [um $die_y] ;"
puts $lef "  END"
puts $lef "END icov\n\nEND LIBRARY"
close $lef

puts "hand-off: $out/icov.lef, [llength $signal_pins] signal and [llength $supply_pins] supply pins,\
    $count obstructions on [expr {[llength $obstructions] / 2}] layers"
