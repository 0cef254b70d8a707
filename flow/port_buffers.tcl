# ============================================================================
# port_buffers.tcl   Output ports' buffers beside their pins
# ============================================================================

# The flow's buffer_ports gives every output a buffer, and global placement
# then puts it among the logic: in run R16 the buffers of the covariance and
# register outputs stood up to 51 um from their pins (median 33 um). The
# wire between buffer and pin is then the port's, and a timing view, which
# lumps each output's net into one capacitance on its driver, leaves its
# resistance out (R16's views were up to 6.0 ps early on m_axis_tdata). Each
# output's buffer is moved to its pin here, inside the core, and the
# detailed placement after the repair legalizes it. The scan outputs get
# their pin buffers in scan_stitch.tcl.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    if {$net ne "NULL"} {
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
            }
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        lappend skipped [$bterm getName]
        continue
    }
    set master [$driver getMaster]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
}
puts "port_buffers: $moved output buffers moved to their pins; not buffered: [expr {[llength $skipped] ? $skipped : "none"}]"
