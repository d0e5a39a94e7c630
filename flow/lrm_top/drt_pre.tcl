# ROUTING LAYERS
# The global route's range ends at M8 (fastroute.tcl) and stays in the
# database, so the detailed router's range is set again to end at M7.
set_routing_layers -signal M2-M7 -clock M4-M7
