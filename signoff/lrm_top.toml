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
