# ============================================================================
# handoff_views.tcl   Timing view and abstract for integration
# ============================================================================

set check_name "hand-off"
source [file join [file dirname [info script]] sta_setup.tcl]

if {![info exists ::env(ICOV_HANDOFF)]} {
    fail "ICOV_HANDOFF is not set"
}
set out $::env(ICOV_HANDOFF)
file mkdir $out

# ----------------------------------------------------------------------------
# Timing view of this corner
# ----------------------------------------------------------------------------

# One corner per session, so that the view carries only this corner's
# delays.
set corner_name [dict get {slow SS typical TT fast FF} $::env(ICOV_CORNER)]
write_timing_model -library_name icov_$corner_name -cell_name icov $out/icov_$corner_name.lib
puts "hand-off: $out/icov_$corner_name.lib ($parasitics)"
source [file join [file dirname [info script]] handoff_early_view.tcl]

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------

if {$::env(ICOV_CORNER) eq "slow"} {
    source [file join [file dirname [info script]] abstract_lef.tcl]
}
