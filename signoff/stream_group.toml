include = "signoff/stream_group.limits.toml"
design = "designs/stream_group.json"
patience = 3

[files]
synth = "build/flow/stream_group/synth.v"
def = "build/flow/stream_group/final.def"
gds = "build/flow/stream_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stream_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_group.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[power]
mode = "func"
