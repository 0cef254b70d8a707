# ============================================================================
# corner_liberty.tcl   The flow's Liberty of one corner, read for timing
# ============================================================================

# Reads the standard cells of one corner (SS, TT or FF) as the flow lists
# them, and the SRAMs' views, into the STA corner sta_corner if one is named.
# The platform's second SIMPLE RVT library at FF (dated 250407) is not the
# flow's and is left out.
#
# The kit's clock gates carry when : "(ENA) + (!ENA * SE)" on their clock
# arcs. With ENA unknown and SE held at 1 (mode shift), OpenSTA drops those
# arcs, and every flop behind a gate is left unconstrained. The SEQ libraries
# are therefore read from copies, written into copies, without that
# condition, so the arcs are always timed.
proc read_corner_liberty {corner copies {sta_corner ""}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set libraries [glob -nocomplain $platform/lib/NLDM/*_${corner}_nldm*.lib*]
    if {[llength $libraries] == 0} {
        error "no $corner Liberty under $platform/lib/NLDM"
    }
    set options [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
    file mkdir $copies
    foreach library $libraries {
        if {[regexp {FAKE|_SRAM_|_250407} $library]} {
            continue
        }
        if {[string match "*_SEQ_*" $library]} {
            set file [open $library]
            set text [read $file]
            close $file
            set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {$removed == 0} {
                error "$library has no clock gate condition to remove"
            }
            set library [file join $copies [file tail $library]]
            set file [open $library w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty {*}$options $library
    }
    foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
        read_liberty {*}$options $platform/lib/NLDM/$ram.lib
    }
}
