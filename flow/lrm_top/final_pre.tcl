# M8 AND M9 RESISTANCE
# The platform gives them none, which stops the final drop analysis
# (PSM-0021). These are the extraction rules' values in ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
