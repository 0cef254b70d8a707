# ============================================================================
# outline.tcl   L-shaped outline and notch keep-outs
# ============================================================================

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set margin $::env(ICOV_MARGIN)
lassign $::env(ICOV_NOTCH) notch_x notch_y die_x die_y

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows that reach under the notch stop at the notch's west core edge.
set row_end [dbu [expr {$notch_x - $margin}]]
set notch_row_y [dbu [expr {$notch_y - $margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_row_y || [$box xMax] <= $row_end} {
        continue
    }
    set site    [$row getSite]
    set origin  [$row getOrigin]
    set spacing [$row getSpacing]
    set sites   [expr {($row_end - [lindex $origin 0]) / $spacing}]
    set name    [$row getName]
    set orient  [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# ----------------------------------------------------------------------------
# Notch keep-outs
# ----------------------------------------------------------------------------

# Placement is blocked from the core edge of the notch to the die corner.
create_blockage -region [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x $die_y]

# Routing is obstructed on every layer over the notch. The notch's inner
# edges carry the sample pins (M3 on the south edge, M4 on the west edge), so
# a strip of 0.1 um along each edge stays open on that edge's pin layer only,
# and the pins do not touch an obstruction on their own layer. Every other
# layer is obstructed right to the edge: in run R13, with the strip open on
# all layers, the router ran M2 to M5 wires and their vias through it, which
# put 79 shapes into the notch (hand-off LEF check).
set keep_off 0.1
set open_layers [dict create south M3 west M4]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set name [$layer getName]
    odb::dbObstruction_create $block $layer \
        [dbu [expr {$notch_x + $keep_off}]] [dbu [expr {$notch_y + $keep_off}]] [dbu $die_x] [dbu $die_y]
    if {$name ne [dict get $open_layers south]} {
        odb::dbObstruction_create $block $layer \
            [dbu $notch_x] [dbu $notch_y] [dbu $die_x] [dbu [expr {$notch_y + $keep_off}]]
    }
    if {$name ne [dict get $open_layers west]} {
        odb::dbObstruction_create $block $layer \
            [dbu $notch_x] [dbu [expr {$notch_y + $keep_off}]] [dbu [expr {$notch_x + $keep_off}]] [dbu $die_y]
    }
}
