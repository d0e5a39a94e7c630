source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6 and mostly on M5 (19 ohm/um), so clock wires take M5's values.
set_wire_rc -clock -layer M5
