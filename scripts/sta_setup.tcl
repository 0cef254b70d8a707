# ============================================================================
# sta_setup.tcl   Layout database, one corner and its parasitics
# ============================================================================

# Environment: ICOV_ODB (database after the tree), ICOV_CORNER (slow,
# typical or fast), ICOV_SPEF (optional parasitics of that corner; else the
# global route's estimate with ICOV_GLOBAL_ROUTE=1, else the placement
# estimate), ICOV_MODE (func or shift, func if unset), ICOV_SDC_FILE
# (optional, in place of the mode's constraints).
# The sourcing script sets check_name for its failure lines.

proc fail {message} {
    puts "[string toupper $::check_name] FAIL: $message"
    exit 1
}

foreach name {ICOV_ODB ICOV_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(ICOV_ODB)]} {
    fail "cannot read $::env(ICOV_ODB)"
}
switch -- $::env(ICOV_CORNER) {
    slow    { set corner_tag SS }
    typical { set corner_tag TT }
    fast    { set corner_tag FF }
    default { fail "ICOV_CORNER must be slow, typical or fast" }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ICOV_ODB)
set libraries [glob -nocomplain $platform/lib/NLDM/*_${corner_tag}_nldm*.lib*]
if {[llength $libraries] == 0} {
    fail "no $corner_tag Liberty under $platform/lib/NLDM"
}
# The platform's second SIMPLE RVT library at FF (dated 250407) is not the
# flow's, and loading it beside the flow's one mixes two views of each cell.
foreach library $libraries {
    if {![regexp {FAKE|_SRAM_|_250407} $library]} {
        read_liberty $library
    }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$ram.lib
}

set ::clock_tree_built 1
unset -nocomplain ::env(ICOV_SCAN_EN_FREE)
set mode func
if {[info exists ::env(ICOV_MODE)]} {
    set mode $::env(ICOV_MODE)
}
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(ICOV_SDC_FILE)]} {
    set sdc $::env(ICOV_SDC_FILE)
}
if {![file readable $sdc]} {
    fail "no constraints for mode $mode"
}
read_sdc $sdc

if {[info exists ::env(ICOV_SPEF)] && $::env(ICOV_SPEF) ne ""} {
    if {![file readable $::env(ICOV_SPEF)]} {
        fail "cannot read $::env(ICOV_SPEF)"
    }
    read_spef $::env(ICOV_SPEF)
    set parasitics "SPEF $::env(ICOV_SPEF)"
} elseif {[info exists ::env(ICOV_GLOBAL_ROUTE)] && $::env(ICOV_GLOBAL_ROUTE) eq "1"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

