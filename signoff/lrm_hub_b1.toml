include = "signoff/lrm_hub.limits.toml"
design = "build/b1_src/designs/lrm_hub_b1.json"

# The B1 change made on the routed base hub (make hub-b1). The patched RTL
# and bench live in build/b1_src, so equivalence and the RTL match are
# against the changed RTL, and files.synth is its own synthesis.
[files]
synth = "build/lrm_hub/results/asap7/lrm_hub/b1/1_2_yosys.v"
odb = "build/lrm_hub/results/asap7/lrm_hub/b1/6_final.odb"
gds = "build/lrm_hub/results/asap7/lrm_hub/b1/6_final.gds"

# A metal-only change: every cell, fill included, stays where the routed base
# hub has it, and only spare cells take new pins. Pins, outline and clock
# tree stay as they are.
[frozen]
start = "build/lrm_hub/results/asap7/lrm_hub/repair/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "The B1 stepping reconnects six spare AND gates and a spare buffer of the base hub with new wires and vias only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["flow/lrm_hub/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lrm_hub/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the inferred clock gates' test enables move from a tie-low cell to test_mode there"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The root gate's enable, timed at the pin. The top's gate-control register sits beside the
# partition's clock pin and is clocked by the top leaf that drives that pin, while the root gate
# stands at the pin, so the budget counts from the clock at the port, not from the mean arrival.
[[timing.port]]
name = "cg_en"
input_ns = [0.02, 0.15]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Top-level return and release ports, after the top's port buffers
[[timing.port]]
name = "ret_*"
input_ns = [0.02, 0.65]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rel_*"
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Record path: bank 150 ps, top multiplexer and wires 450 ps for the west pair, 250 ps of wire for the east pair
[[timing.port]]
name = "west_rec_*"
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank1_rec_data*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank1_rec_status*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank3_rec_data*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank3_rec_status*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Other partition ports
[[timing.port]]
name = "*"
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
