include = "signoff/lrm_top.limits.toml"
design = "design.json"

[files]
synth = "build/lrm_top/results/asap7/lrm_top/base/1_2_yosys.v"
odb = "build/lrm_top/results/asap7/lrm_top/base/6_final.odb"
gds = "build/lrm_top/results/asap7/lrm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lrm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lrm_top/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lrm_bank"
lef = "build/lrm_bank/views/lrm_bank.lef"
gds = "build/lrm_bank/results/asap7/lrm_bank/base/6_final.gds"
lib = { slow = "build/lrm_bank/views/lrm_bank_slow.lib", fast = "build/lrm_bank/views/lrm_bank_fast.lib" }

[[macro]]
name = "lrm_hub"
lef = "build/lrm_hub/views/lrm_hub.lef"
gds = "build/lrm_hub/results/asap7/lrm_hub/base/6_final.gds"
lib = { slow = "build/lrm_hub/views/lrm_hub_slow.lib", fast = "build/lrm_hub/views/lrm_hub_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The AHB reset leaves its source on an hclk edge
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Asynchronous inputs are bounded by set_max_delay
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, asynchronous reset, test and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in shift mode, at 20% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
