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
write_timing_model -library_name icov_$::env(ICOV_CORNER) -cell_name icov \
    $out/icov_$::env(ICOV_CORNER).lib

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------

if {$::env(ICOV_CORNER) eq "slow"} {
    write_abstract_lef $out/icov.lef
}
puts "hand-off: $::env(ICOV_CORNER) views written to $out"
