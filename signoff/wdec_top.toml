include = "signoff/wdec_top.limits.toml"
design = "designs/wdec_top.json"

[files]
synth = "build/wdec_top/synth/wdec_top.v"
def = "build/wdec_top/final/wdec_top.def"
gds = "build/wdec_top/final/wdec_top.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "wdec_lane"
lef = "build/wdec_lane/views/wdec_lane.lef"
gds = "build/wdec_lane/final/wdec_lane.gds"
lib = { slow = "build/wdec_lane/views/wdec_lane_SS.lib", typical = "build/wdec_lane/views/wdec_lane_TT.lib", fast = "build/wdec_lane/views/wdec_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
