# ROUTING RESOURCES
# The hub's band carries the west record and lanes east on M4 and M6. At the
# platform's flat 25% reduction about 50 tiles in its middle overflowed by
# one track, and at 15% on the committed outline still 95 tiles (west record
# and default actions), so the horizontal layers above M2 keep 90% of their
# tracks.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# SCAN FLOP SIZES
# The stage bars the dont-use list only after this hook. Repair after global
# routing may size scan flops, as it may at placement and after the tree.
set ::env(DONT_USE_CELLS) [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]
