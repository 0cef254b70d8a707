# ============================================================================
# grt_pre.tcl   Global route capacity
# ============================================================================

# M2 carries most pin access and the cell rails' neighbours; it is kept the
# most free. Set here, not in ROUTING_LAYER_ADJUSTMENT, so that the placer
# does not read it.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
