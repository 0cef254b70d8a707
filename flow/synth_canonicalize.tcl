# ============================================================================
# synth_canonicalize.tcl   Register arrays mapped to flops by entry
# ============================================================================

# The frontend makes every unpacked register array a memory. Left to synth,
# its parallel writes merge into wide ports and the words are widened, which
# renames the flops: magnitude_q[1][0] of the RTL became magnitude_q[0][16]
# in run R10, and magnitude_q[1][0] of that netlist held the RTL's
# magnitude_q[4][0]. Sign-off's rtl check pairs registers by name, so the
# arrays are mapped here, one word for each entry, as its own RTL read does.
memory_collect
memory_map
opt_clean
