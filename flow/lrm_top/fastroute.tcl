# GLOBAL ROUTING LAYERS
# Signals route on M2 to M7. The global router counts its top routing layer
# as blocked over a block whose next layer down is obstructed, so with M7 on
# top every partition's M6 obstruction left M7 no capacity above it and the
# nets that cross a partition fell onto M3 and M5. M8 is therefore the
# router's top layer but has no capacity, so that no guide uses it, and the
# detailed router keeps M7 as its top layer.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -signal M2-M8
set_routing_layers -clock M4-M7
