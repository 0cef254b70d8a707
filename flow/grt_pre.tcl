# ============================================================================
# grt_pre.tcl   Global route capacity
# ============================================================================

# M2 carries the pin access of every cell, and most of pass 0's markers in
# run R10 lay on it (10,569 end-of-line, 9,013 recheck, 2,347 shorts), while
# at global route M2 was 53% used and M5 to M7 under 10% (run R12). M2 and
# M3 are kept freer, so that the global router lifts wires above them. Set
# here, not in ROUTING_LAYER_ADJUSTMENT, so that the placer does not read it.
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
