# ============================================================================
# grt_layers.tcl          global-route capacity per layer
# ============================================================================

# The floorplan takes the platform's 0.25 on every layer, and placement keeps
# it. Global routing then puts most wire on M2 to M4: in the first trial
# (run 8) M2 carried 154 mm, M3 271 mm and M4 143 mm, against 76, 42 and 6 mm
# on M5 to M7, and detailed routing began with 49,624 violations, of which
# about 30,500 on M2 (end-of-line keep-out and shorts at the pins). Less capacity
# on M2 and M3 moves the longer routes up, and leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The platform's layer RC, fitted on other designs, put 11% more wire
# capacitance on this block's signal nets than extraction finds, most of it
# on M2, which made hold look better at global route than after routing.
# The estimate takes the layer RC fitted to this block's extraction instead.
source $::env(QDEC_FLOW)/layer_rc.tcl
