# ROUTING RESOURCES
# The hub's band carries the west record and lanes east on M4 and M6. At the
# platform's flat 25% reduction about 50 tiles in its middle overflowed by
# one track, so the horizontal layers above M2 keep more of their tracks.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
