# ============================================================================
# llc_slice_fastroute.tcl
# Slice global routing layers and capacity
# ============================================================================

# The platform holds back a quarter of every layer. In the spine row above
# banks 0 and 1 that left thousands of gcell edges over the held-back
# capacity, every one of them with free tracks. The top holds back a tenth,
# as the bank does.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
