# ============================================================================
# check_floorplan.tcl   Floorplan, pin, macro and scan targets
# ============================================================================

set failures 0

proc report {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "FLOORPLAN CHECK FAIL ($failures failed)"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {ICOV_FLOORPLAN_ODB ICOV_PLACED_ODB ICOV_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        report 0 inputs "$name is not set or not readable"
        finish
    }
}

# Flow settings from config.mk
set settings {}
set file [open $::env(ICOV_CONFIG)]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $file
foreach key {DIE_AREA ICOV_NOTCH ICOV_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        report 0 settings "$key not found in $::env(ICOV_CONFIG)"
        finish
    }
}

proc load {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        report 0 inputs "cannot read $path $message"
        finish
    }
    return [[$db getChip] getBlock]
}
set stage [expr {[info exists ::env(ICOV_PLACED_STAGE)] ? $::env(ICOV_PLACED_STAGE) : "detailed"}]
if {$stage ni {detailed global}} {
    report 0 inputs "ICOV_PLACED_STAGE is $stage, not detailed or global"
    finish
}

set floorplan [load $::env(ICOV_FLOORPLAN_ODB)]
if {$stage eq "detailed"} {
    set placed [load $::env(ICOV_PLACED_ODB)]
} elseif {[catch {read_db $::env(ICOV_PLACED_ODB)} message] || [ord::get_db_block] eq "NULL"} {
    report 0 inputs "cannot read $::env(ICOV_PLACED_ODB) $message"
    finish
} else {
    set placed [ord::get_db_block]
}
set dbu [$placed getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc near {a b {tolerance 0.005}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Overlap area of two boxes given as {x1 y1 x2 y2} in um
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0.001 && $dy > 0.001 ? $dx * $dy : 0.0}]
}

proc box {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [box [$placed getDieArea]] die_x0 die_y0 width height
lassign [dict get $settings ICOV_NOTCH] notch_x notch_y notch_x1 notch_y1
set margin [dict get $settings ICOV_MARGIN]
set die_notch  [list $notch_x $notch_y $width $height]
set core_notch [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $width $height]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

set ratio [expr {$width / $height}]
set notch_w [expr {($width - $notch_x) / $width}]
set notch_h [expr {($height - $notch_y) / $height}]
report [expr {[near $die_x0 0] && [near $die_y0 0] && [near $notch_x1 $width] && [near $notch_y1 $height]
              && abs($ratio - 1.6) <= 0.016 && abs($notch_w - 0.4) <= 0.01 && abs($notch_h - 0.45) <= 0.01}] outline \
    [format "box %.3f x %.3f um (%.3f:1), notch %.3f W x %.3f H at the north-east corner" $width $height $ratio $notch_w $notch_h]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# Standard cells and macros over the L, without taps and end caps
set cell_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $l_area}]
report [expr {abs($utilization - 52.0) <= 3.0}] utilization \
    [format "%.1f%% of the L's %.0f um2 (target 52%%, within 3 points)" $utilization $l_area]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set rows 0
foreach row [$placed getRows] {
    if {[overlap [box [$row getBBox]] $core_notch] > 0} {
        incr rows
    }
}
report [expr {$rows == 0}] notch_rows "$rows rows reach into the notch"

proc notch_instances {} {
    global placed core_notch
    set cells {}
    foreach inst [$placed getInsts] {
        if {[$inst isPlaced] && [overlap [box [$inst getBBox]] $core_notch] > 0} {
            lappend cells [$inst getName]
        }
    }
    return $cells
}

# Global placement leaves cells off the rows, and port buffers sit on their
# pins at the notch's edges. Such a database is legalized in memory, as the
# flow's detailed placement would do next, and the notch is judged on rows.
if {$stage eq "global"} {
    set before [llength [notch_instances]]
    set ok [expr {![catch {detailed_placement; check_placement} message]}]
    report $ok legalization \
        [expr {$ok ? "$before instances in the notch before legalizing, every cell placed on a row" : "detailed_placement failed: $message"}]
}

set cells [notch_instances]
report [expr {![llength $cells]}] notch_cells "[llength $cells] instances in the notch [lrange $cells 0 4]"

set hard 0
foreach blockage [$placed getBlockages] {
    lassign [box [$blockage getBBox]] x1 y1 x2 y2
    if {![$blockage isSoft] && $x1 <= $notch_x - $margin + 0.001 && $y1 <= $notch_y - $margin + 0.001
        && $x2 >= $width - 0.001 && $y2 >= $height - 0.001} {
        set hard 1
    }
}
report $hard notch_blockage "hard placement blockage over the notch"

# Obstructions may keep 0.1 um off the notch's inner edges, clear of its pins.
set covered {}
foreach obstruction [$placed getObstructions] {
    set rect [$obstruction getBBox]
    lassign [box $rect] x1 y1 x2 y2
    if {$x1 <= $notch_x + 0.101 && $y1 <= $notch_y + 0.101 && $x2 >= $width - 0.001 && $y2 >= $height - 0.001} {
        dict set covered [[$rect getTechLayer] getName] 1
    }
}
set open {}
foreach layer [[[$placed getDb] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
        lappend open [$layer getName]
    }
}
report [expr {![llength $open]}] notch_obstructions "routing layers without an obstruction over the notch: [join $open]"

set grid 0
foreach net [$placed getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[overlap [box $shape] $die_notch] > 0} {
                incr grid
            }
        }
    }
}
report [expr {$grid == 0}] notch_grid "$grid supply shapes in the notch"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# The L's centroid, below which clocks and resets stand
set box_area   [expr {$width * $height}]
set notch_area [expr {($width - $notch_x) * ($height - $notch_y)}]
set centroid_x [expr {($box_area * $width / 2 - $notch_area * ($notch_x + $width) / 2) / ($box_area - $notch_area)}]

proc edge_of {rect} {
    global notch_x notch_y
    lassign [box $rect] x1 y1 x2 y2
    if {[near $x1 0]} { return west }
    if {[near $y1 0]} { return south }
    if {[near $x2 $notch_x] && $y1 >= $notch_y} { return notch_west }
    if {[near $y2 $notch_y] && $x1 >= $notch_x} { return notch_south }
    return elsewhere
}

set interfaces {
    {s_axis_*           {notch_west notch_south}}
    {m_axis_*           west}
    {{clk rst_n reg_clk reg_rst_n} south}
    {reg_*              south}
    {scan_*             south}
}
set wrong {}
set clock_offsets {}
set layers {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend wrong "$name:unplaced"
        continue
    }
    set rect [lindex [[lindex $pins 0] getBoxes] 0]
    set edge [edge_of $rect]
    dict set layers [[$rect getTechLayer] getName] 1
    foreach interface $interfaces {
        lassign $interface patterns sides
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {$match} {
            break
        }
    }
    if {!$match || $edge ni $sides} {
        lappend wrong "$name:$edge"
    }
    if {$name in {clk rst_n reg_clk reg_rst_n}} {
        lappend clock_offsets [expr {abs(([um [$rect xMin]] + [um [$rect xMax]]) / 2 - $centroid_x)}]
    }
}
report [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their interface's edge [lrange $wrong 0 5]"
set farthest [tcl::mathfunc::max 0 {*}$clock_offsets]
report [expr {[llength $clock_offsets] == 4 && $farthest <= 0.05 * $width}] clock_pins \
    [format "clocks and resets within %.1f um of the centroid's x (%.1f um)" $farthest $centroid_x]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pin side of each SRAM, from the data flow
set facing {
    u_sample_buf_0.u_macro west
    u_sample_buf_1.u_macro west
    u_hyp_buf_0.u_macro    west
    u_hyp_buf_1.u_macro    west
    u_chan_sram.u_macro    east
    u_ring_sram.u_macro    east
}

proc pin_side {inst} {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box [$iterm getBBox]] px1 py1 px2 py2
        set sum_x [expr {$sum_x + ($px1 + $px2) / 2}]
        set sum_y [expr {$sum_y + ($py1 + $py2) / 2}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set sides [list [expr {$x - $x1}] west [expr {$x2 - $x}] east [expr {$y - $y1}] south [expr {$y2 - $y}] north]
    return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

# Distance from each macro edge to the core edge that it faces
proc core_gaps {inst} {
    global margin width height notch_x notch_y
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    set core_x [expr {$width - $margin}]
    set core_y [expr {$height - $margin}]
    set inner_x [expr {$notch_x - $margin}]
    set inner_y [expr {$notch_y - $margin}]
    set east  [expr {($y2 > $inner_y && $x2 <= $inner_x + 0.001 ? $inner_x : $core_x) - $x2}]
    set north [expr {($x2 > $inner_x && $y2 <= $inner_y + 0.001 ? $inner_y : $core_y) - $y2}]
    return [list [expr {$x1 - $margin}] $east [expr {$y1 - $margin}] $north]
}

set wrong {}
set gaps {}
dict for {name side} $facing {
    set inst [$placed findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        lappend wrong "$name:missing"
        continue
    }
    set actual [pin_side $inst]
    if {$actual ne $side} {
        lappend wrong "$name:$actual"
    }
    if {[overlap [box [$inst getBBox]] $core_notch] > 0} {
        lappend gaps "$name:notch"
    }
    foreach gap [core_gaps $inst] edge {west east south north} {
        if {![near $gap 0 0.01] && $gap < 14.0} {
            lappend gaps [format "%s:%s=%.2f" $name $edge $gap]
        }
    }
}
report [expr {![llength $wrong]}] macro_orientation "pins facing as planned [join $wrong]"
report [expr {![llength $gaps]}] macro_core_gaps "flush or at least 14 um from the core edge [join $gaps]"

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set core [box [$placed getCoreArea]]
set grid_step [expr {[[$placed getDataBase] getTech] ne "NULL" ? [[[$placed getDataBase] getTech] getManufacturingGrid] : 1}]
set macros {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    lassign $core cx1 cy1 cx2 cy2
    if {![$inst isFixed]} {
        lappend illegal "$name:not_fixed"
    }
    if {$x1 < $cx1 - 0.001 || $y1 < $cy1 - 0.001 || $x2 > $cx2 + 0.001 || $y2 > $cy2 + 0.001} {
        lappend illegal "$name:outside_core"
    }
    lassign [$inst getLocation] lx ly
    if {$grid_step > 0 && ($lx % $grid_step || $ly % $grid_step)} {
        lappend illegal "$name:off_grid"
    }
    foreach other $macros {
        if {[$other getName] > $name && [overlap [box [$inst getBBox]] [box [$other getBBox]]] > 0} {
            lappend illegal "$name:overlaps:[$other getName]"
        }
    }
}
report [expr {[llength $macros] == 6 && ![llength $illegal]}] macro_legality \
    "[llength $macros] macros fixed inside the core, on grid, apart [join $illegal]"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$placed getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {![llength $unconnected]}] supply_pins \
    "[llength $unconnected] supply pins off their supply net [lrange $unconnected 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set order {M1 M2 M3 M4 M5 M6 M7}
set bottom [dict get $settings MIN_ROUTING_LAYER]
set top    [dict get $settings MAX_ROUTING_LAYER]
set clock  [dict get $settings MIN_CLK_ROUTING_LAYER]
set pin_layers [dict keys $layers]
set outside {}
foreach layer [concat $bottom $clock $pin_layers] {
    if {$layer ni $order} {
        lappend outside $layer
    }
}
report [expr {$top eq "M7" && ![llength $outside]}] routing_layers \
    "signals $bottom to $top, clocks from $clock, pins on [join [lsort $pin_layers]]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set syncs {}
set scan 0
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match DFFASRHQN* $master]} {
        lappend syncs [$inst getName]
    } elseif {[string match SDFH* $master]} {
        incr scan
    }
}
set expected {u_bridge.u_rst_sync.u_stage_0 u_bridge.u_rst_sync.u_stage_1 u_control.u_rst_sync.u_stage_0 u_control.u_rst_sync.u_stage_1}
report [expr {![llength $plain] && [lsort $syncs] eq $expected}] scan_swap \
    "$scan scan flops, [llength $plain] plain DFFHQN [lrange $plain 0 3], reset synchronizers [lsort $syncs]"

# Every SE reaches scan_en through buffers only
set scan_net [[$placed findBTerm scan_en] getNet]
set reaches [dict create $scan_net 1]
proc from_scan_en {net} {
    global reaches
    if {[dict exists $reaches $net]} {
        return [dict get $reaches $net]
    }
    dict set reaches $net 0
    set result 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
                set result [from_scan_en [[$inst findITerm A] getNet]]
            }
        }
    }
    dict set reaches $net $result
    return $result
}
set stray 0
foreach inst [$placed getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_en $net]} {
            incr stray
        }
    }
}
report [expr {$stray == 0}] scan_enable "$stray scan flops whose SE does not come from scan_en"

finish
