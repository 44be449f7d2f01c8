include = "signoff/iquitos_cri.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/iquitos_cri/synth.v"
def = "build/flow/iquitos_cri/final.def"
gds = "build/flow/iquitos_cri/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iquitos_cri.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iquitos_cri.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "stream_group"
lef = "build/flow/stream_group/views/stream_group.lef"
gds = "build/flow/stream_group/final.gds"
lib = { slow = "build/flow/stream_group/views/stream_group_SS.lib", typical = "build/flow/stream_group/views/stream_group_TT.lib", fast = "build/flow/stream_group/views/stream_group_FF.lib" }
report = "build/signoff/stream_group/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["ecu_fsync"]
reason = "frame-sync inputs from the ECUs, asynchronous to clk"

[power]
mode = "func"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vid_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
