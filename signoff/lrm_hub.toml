include = "signoff/lrm_hub.limits.toml"
design = "designs/lrm_hub.json"

[files]
synth = "build/lrm_hub/results/asap7/lrm_hub/base/1_2_yosys.v"
odb = "build/lrm_hub/results/asap7/lrm_hub/base/6_final.odb"
gds = "build/lrm_hub/results/asap7/lrm_hub/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lrm_hub/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lrm_hub/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
