# ============================================================================
# scan_netlist.tcl   Gate netlist of a layout database for simulation
# ============================================================================

if {![info exists ::env(ICOV_ODB)] || ![file readable $::env(ICOV_ODB)]} {
    puts "SCAN NETLIST FAIL: ICOV_ODB is not set or not readable"
    exit 1
}
read_db $::env(ICOV_ODB)
set block [ord::get_db_block]

# Taps, fill, decaps and antenna cells carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

# The scan swap names its SI tie cell and net both scan_tie, which no
# simulator accepts. Such cells are renamed in this session only.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        puts "Scan netlist: instance $name shares its name with a net, written as ${name}_cell"
        $inst rename "${name}_cell"
    }
}

write_verilog -remove_cells $physical $::env(ICOV_NETLIST)
puts "Scan netlist: [llength [$block getInsts]] instances less [llength $physical] physical masters, in $::env(ICOV_NETLIST)"
