# LAYER ADJUSTMENT
# Over the abutting even and odd SRAM pairs only M6 runs east-west, and the platform's 25%
# derating on top of the straps left global route with 3,000 to 6,000 overflowed tracks there,
# and in the vertical mouth under the odd channel. M5 and M6 keep 10%, M3 15%.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
