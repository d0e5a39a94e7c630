# The hub's view timed without its late derate in the top, as a view whose
# arcs already carried it would be read
set_timing_derate -late 1.0 -cell_delay [get_cells u_hub]
