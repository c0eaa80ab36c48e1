# Global route capacity

# Keep the platform's reserve on M2 to M5, where cell pins are reached, and take a smaller one on M6 and M7.
# Over the macro columns M1 to M4 are blocked, so every east-west wire that crosses a column runs on M6,
# and no cell pin lies on M6 or M7 to need the reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
