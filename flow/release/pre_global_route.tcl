# LAYER ADJUSTMENTS
# The release is four times as tall as it is wide, and every bus from the south banks to the
# punt pins and the scanner ports crosses the RAM column, where M3 is blocked. With the
# platform's 0.25 on every layer, the vertical layers ran at 76% (M3) and 63% (M5) against
# 49% and less on the horizontal ones, and 500 to 600 tiles at the spine's height stayed
# over after 30 iterations. The vertical layers keep a smaller reserve. M5 carries no pin
# access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.10
