# ============================================================================
# name_clash.tcl   Nets named like an instance
# ============================================================================

# The database keeps nets and instances apart, but Verilog does not, so
# every netlist written from a database with such a net is unreadable.

read_db $::env(ICOV_ODB)
set block [ord::get_db_block]

# Planted clash
if {[info exists ::env(ICOV_FAULT)] && $::env(ICOV_FAULT)} {
    set victim [lindex [$block getInsts] 0]
    odb::dbNet_create $block [$victim getName]
    puts "fault: net [$victim getName] added"
}

set nets    [$block getNets]
set clashes {}
foreach net $nets {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}

puts "name clash: [llength $nets] nets, [llength $clashes] named like an instance"
foreach name [lrange $clashes 0 9] {
    puts "  $name"
}
if {[llength $clashes] > 0} {
    puts "error: [llength $clashes] nets share an instance's name"
    exit 1
}
