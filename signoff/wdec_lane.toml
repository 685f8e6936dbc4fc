include = "signoff/wdec_lane.limits.toml"
design = "designs/wdec_lane.json"

[files]
synth = "build/wdec_lane/synth/wdec_lane.v"
def = "build/wdec_lane/final/wdec_lane.def"
gds = "build/wdec_lane/final/wdec_lane.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wdec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_lane_shift.sdc"]

# Lane port budgets: the top takes 40% of the period on its side of every
# lane port and leaves 60% to the lane, whose ports each meet a flip-flop
# first (0.40 x 0.909 = 0.364 ns); see the specification, Budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
