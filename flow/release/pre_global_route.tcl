# LAYER ADJUSTMENTS
# The bank's reserves: 15% of M3, 10% of M5 and M6, and the platform's 25% on M2 and M4.
# release-r5 kept 5% of M3 and none of M5, and its global route found no overflow, while the
# detailed router left 14,693 violations: with the bank's reserves the same database had
# 10,020 overflowed tiles across the middle. With the state RAMs in the east corners
# (flow/release/macros.tcl) these reserves leave 4 after 20 extra iterations (release-r6).
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
