# ============================================================================
# pins.tcl   Pin sides by interface
# ============================================================================

lassign $::env(ICOV_NOTCH) notch_x notch_y die_x die_y

# Bus members in bit order, patterns in the order given
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matches {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend matches [list $bit $name]
        }
        foreach match [lsort -integer -index 0 $matches] {
            lappend names [lindex $match 1]
        }
    }
    return $names
}

# Places pins at a fixed pitch along one edge, from start upwards or eastwards.
# The notch's inner edges are notch_west (pins facing east into the notch) and
# notch_south (pins facing north into it). Each pin's centre lies on a routing
# track of its layer, and the pitch is a whole number of tracks: a pin between
# two tracks is reached only by a jog, which the router leaves as a spacing or
# rect-only marker (run R10: 223 markers on the covariance pins).
proc track_grid {layer axis} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

proc place_edge {names edge layer start pitch} {
    lassign $::env(ICOV_NOTCH) notch_x notch_y
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set length 0.4
    set axis   [expr {$edge in {west notch_west} ? "y" : "x"}]
    lassign [track_grid $layer $axis] origin step
    set tracks [expr {max(1, round($pitch * $dbu / $step))}]
    set first  [expr {$origin + round(($start * $dbu - $origin) / double($step)) * $step}]
    set index 0
    foreach name $names {
        set offset [expr {($first + $index * $tracks * $step) / double($dbu)}]
        switch $edge {
            west        { set x [expr {$length / 2}];            set y $offset; set size [list $length $width] }
            south       { set x $offset; set y [expr {$length / 2}];            set size [list $width $length] }
            notch_west  { set x [expr {$notch_x - $length / 2}]; set y $offset; set size [list $length $width] }
            notch_south { set x $offset; set y [expr {$notch_y - $length / 2}]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr index
    }
}

proc macro_box {name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------

# Both inner edges of the notch, from the inner corner outwards. Their pins
# are on M4 and M3, which carry no straps, because the M5 and M6 straps run
# on between the core's and the die's notch edges.
set sample_data  [ports {s_axis_tdata[*]}]
set sample_west  [lrange $sample_data 0 63]
set sample_south [concat [lrange $sample_data 64 end] [ports {s_axis_tuser[*]} s_axis_tlast s_axis_tvalid s_axis_tready]]
place_edge $sample_west  notch_west  M4 [expr {$notch_y + 2.0}] 0.192
place_edge $sample_south notch_south M3 [expr {$notch_x + 2.0}] 0.144

# ----------------------------------------------------------------------------
# Covariance stream
# ----------------------------------------------------------------------------

# West edge, centred on the gap between the channel SRAM and the output ring
set ring_bottom  [lindex [macro_box u_ring_sram.u_macro] 1]
set channel_top  [lindex [macro_box u_chan_sram.u_macro] 3]
set covariance   [ports {m_axis_tdata[*]} {m_axis_tuser[*]} m_axis_tlast m_axis_tvalid m_axis_tready]
set covariance_pitch 0.096
set covariance_start [expr {($ring_bottom + $channel_top - [llength $covariance] * $covariance_pitch) / 2}]
place_edge $covariance west M4 $covariance_start $covariance_pitch

# ----------------------------------------------------------------------------
# Clocks, resets, register port and scan
# ----------------------------------------------------------------------------

# South edge. Clocks and resets stand below the L's centroid, the register
# port to their west and scan to their east.
set box_area   [expr {$die_x * $die_y}]
set notch_area [expr {($die_x - $notch_x) * ($die_y - $notch_y)}]
set centroid_x [expr {($box_area * $die_x / 2 - $notch_area * ($notch_x + $die_x) / 2) / ($box_area - $notch_area)}]

set clock_pitch 1.152
place_edge {reg_rst_n reg_clk clk rst_n} south M5 [expr {$centroid_x - 1.5 * $clock_pitch}] $clock_pitch

set register [ports reg_req reg_write {reg_addr[*]} {reg_wdata[*]} reg_ack {reg_rdata[*]}]
set register_pitch 0.192
place_edge $register south M5 [expr {$centroid_x - 3.0 * $clock_pitch - [llength $register] * $register_pitch}] $register_pitch

set scan [ports scan_en {scan_in[*]} {scan_out[*]}]
place_edge $scan south M5 [expr {$centroid_x + 3.0 * $clock_pitch}] 0.192
