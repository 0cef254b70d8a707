# ============================================================================
# picture_dump.tcl   Cell, macro and pin shapes for the layout picture
# ============================================================================

read_db $::env(ICOV_ODB)
set block [ord::get_db_block]
set out [open $::env(ICOV_RECTS) w]

proc shape {out kind rect} {
    puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

# Outline, in database units, and the notch from the floorplan settings
set die [$block getDieArea]
shape $out die $die
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ICOV_NOTCH) notch_x notch_y die_x die_y
puts $out "notch [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]"

# Standard cells by their top-level unit. Synthesis keeps the unit in the
# names of registers and clock gates only (u_corr.gen_lane[3]...), so every
# other cell takes the unit of the nearest register that it feeds, found
# backwards from the registers, or else the unit of its driver. Clock tree
# cells, the SRAMs' clock buffers among them, stay apart, and filler, decap
# and tap cells are left out.
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z_]+?)(?:_[0-9]+)?\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return NULL
    }
    return $net
}

array set unit {}
set queue {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        continue
    }
    if {[$master isBlock]} {
        shape $out macro [$inst getBBox]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    lappend cells $inst
    set name [$inst getName]
    if {[regexp {^clk(buf|load)|_clock_buffer$} $name]} {
        set unit($inst) clock
    } elseif {[set found [unit_of $name]] ne ""} {
        set unit($inst) $found
        lappend queue $inst
    }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {![info exists unit($source)] && [[$source getMaster] getType] eq "CORE"} {
                set unit($source) $unit($inst)
                lappend queue $source
            }
        }
    }
}

for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst $cells {
        if {[info exists unit($inst)]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [info exists unit([$driver getInst])]} {
                    set unit($inst) $unit([$driver getInst])
                    set changed 1
                    break
                }
            }
            if {[info exists unit($inst)]} {
                break
            }
        }
    }
    if {!$changed} {
        break
    }
}

foreach inst $cells {
    shape $out [expr {[info exists unit($inst)] ? $unit($inst) : "other"}] [$inst getBBox]
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach rect [$bpin getBoxes] {
            shape $out pin $rect
        }
    }
}
close $out
