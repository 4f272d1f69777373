# ============================================================================
# llc_bank_fastroute.tcl
# Bank global routing layers and capacity
# ============================================================================

# The platform holds back a quarter of every layer, which left the SRAM pin
# edges over capacity in global routing while detailed routing had room. M6
# keeps less back, since its supply straps already take their tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
