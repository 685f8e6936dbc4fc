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

# Supplies enter at the micro-bumps on M9, on a 50 um square pitch with VDD and VSS alternating.
# Each bump is a 16 um pad over a VDD and a VSS strap, and feeds its own net's strap at three
# points under the pad.
[power]
sources.VDD = [
    ["M9", 16.66, 24.68], ["M9", 16.66, 30.68], ["M9", 16.66, 36.68], ["M9", 16.66, 124.68],
    ["M9", 16.66, 130.68], ["M9", 16.66, 136.68], ["M9", 16.66, 224.68], ["M9", 16.66, 230.68],
    ["M9", 16.66, 236.68], ["M9", 66.66, 74.68], ["M9", 66.66, 80.68], ["M9", 66.66, 86.68],
    ["M9", 66.66, 174.68], ["M9", 66.66, 180.68], ["M9", 66.66, 186.68], ["M9", 116.66, 24.68],
    ["M9", 116.66, 30.68], ["M9", 116.66, 36.68], ["M9", 116.66, 124.68], ["M9", 116.66, 130.68],
    ["M9", 116.66, 136.68], ["M9", 116.66, 224.68], ["M9", 116.66, 230.68], ["M9", 116.66, 236.68],
    ["M9", 166.66, 74.68], ["M9", 166.66, 80.68], ["M9", 166.66, 86.68], ["M9", 166.66, 174.68],
    ["M9", 166.66, 180.68], ["M9", 166.66, 186.68], ["M9", 216.66, 24.68], ["M9", 216.66, 30.68],
    ["M9", 216.66, 36.68], ["M9", 216.66, 124.68], ["M9", 216.66, 130.68], ["M9", 216.66, 136.68],
    ["M9", 216.66, 224.68], ["M9", 216.66, 230.68], ["M9", 216.66, 236.68], ["M9", 266.66, 74.68],
    ["M9", 266.66, 80.68], ["M9", 266.66, 86.68], ["M9", 266.66, 174.68], ["M9", 266.66, 180.68],
    ["M9", 266.66, 186.68], ["M9", 316.66, 24.68], ["M9", 316.66, 30.68], ["M9", 316.66, 36.68],
    ["M9", 316.66, 124.68], ["M9", 316.66, 130.68], ["M9", 316.66, 136.68], ["M9", 316.66, 224.68],
    ["M9", 316.66, 230.68], ["M9", 316.66, 236.68], ["M9", 366.66, 74.68], ["M9", 366.66, 80.68],
    ["M9", 366.66, 86.68], ["M9", 366.66, 174.68], ["M9", 366.66, 180.68], ["M9", 366.66, 186.68],
    ["M9", 416.66, 24.68], ["M9", 416.66, 30.68], ["M9", 416.66, 36.68], ["M9", 416.66, 124.68],
    ["M9", 416.66, 130.68], ["M9", 416.66, 136.68], ["M9", 416.66, 224.68], ["M9", 416.66, 230.68],
    ["M9", 416.66, 236.68], ["M9", 466.66, 74.68], ["M9", 466.66, 80.68], ["M9", 466.66, 86.68],
    ["M9", 466.66, 174.68], ["M9", 466.66, 180.68], ["M9", 466.66, 186.68], ["M9", 516.66, 24.68],
    ["M9", 516.66, 30.68], ["M9", 516.66, 36.68], ["M9", 516.66, 124.68], ["M9", 516.66, 130.68],
    ["M9", 516.66, 136.68], ["M9", 516.66, 224.68], ["M9", 516.66, 230.68], ["M9", 516.66, 236.68],
    ["M9", 566.66, 74.68], ["M9", 566.66, 80.68], ["M9", 566.66, 86.68], ["M9", 566.66, 174.68],
    ["M9", 566.66, 180.68], ["M9", 566.66, 186.68], ["M9", 616.66, 24.68], ["M9", 616.66, 30.68],
    ["M9", 616.66, 36.68], ["M9", 616.66, 124.68], ["M9", 616.66, 130.68], ["M9", 616.66, 136.68],
    ["M9", 616.66, 224.68], ["M9", 616.66, 230.68], ["M9", 616.66, 236.68],
]
sources.VSS = [
    ["M9", 29.16, 74.68], ["M9", 29.16, 80.68], ["M9", 29.16, 86.68], ["M9", 29.16, 174.68],
    ["M9", 29.16, 180.68], ["M9", 29.16, 186.68], ["M9", 79.16, 24.68], ["M9", 79.16, 30.68],
    ["M9", 79.16, 36.68], ["M9", 79.16, 124.68], ["M9", 79.16, 130.68], ["M9", 79.16, 136.68],
    ["M9", 79.16, 224.68], ["M9", 79.16, 230.68], ["M9", 79.16, 236.68], ["M9", 129.16, 74.68],
    ["M9", 129.16, 80.68], ["M9", 129.16, 86.68], ["M9", 129.16, 174.68], ["M9", 129.16, 180.68],
    ["M9", 129.16, 186.68], ["M9", 179.16, 24.68], ["M9", 179.16, 30.68], ["M9", 179.16, 36.68],
    ["M9", 179.16, 124.68], ["M9", 179.16, 130.68], ["M9", 179.16, 136.68], ["M9", 179.16, 224.68],
    ["M9", 179.16, 230.68], ["M9", 179.16, 236.68], ["M9", 229.16, 74.68], ["M9", 229.16, 80.68],
    ["M9", 229.16, 86.68], ["M9", 229.16, 174.68], ["M9", 229.16, 180.68], ["M9", 229.16, 186.68],
    ["M9", 279.16, 24.68], ["M9", 279.16, 30.68], ["M9", 279.16, 36.68], ["M9", 279.16, 124.68],
    ["M9", 279.16, 130.68], ["M9", 279.16, 136.68], ["M9", 279.16, 224.68], ["M9", 279.16, 230.68],
    ["M9", 279.16, 236.68], ["M9", 329.16, 74.68], ["M9", 329.16, 80.68], ["M9", 329.16, 86.68],
    ["M9", 329.16, 174.68], ["M9", 329.16, 180.68], ["M9", 329.16, 186.68], ["M9", 379.16, 24.68],
    ["M9", 379.16, 30.68], ["M9", 379.16, 36.68], ["M9", 379.16, 124.68], ["M9", 379.16, 130.68],
    ["M9", 379.16, 136.68], ["M9", 379.16, 224.68], ["M9", 379.16, 230.68], ["M9", 379.16, 236.68],
    ["M9", 429.16, 74.68], ["M9", 429.16, 80.68], ["M9", 429.16, 86.68], ["M9", 429.16, 174.68],
    ["M9", 429.16, 180.68], ["M9", 429.16, 186.68], ["M9", 479.16, 24.68], ["M9", 479.16, 30.68],
    ["M9", 479.16, 36.68], ["M9", 479.16, 124.68], ["M9", 479.16, 130.68], ["M9", 479.16, 136.68],
    ["M9", 479.16, 224.68], ["M9", 479.16, 230.68], ["M9", 479.16, 236.68], ["M9", 529.16, 74.68],
    ["M9", 529.16, 80.68], ["M9", 529.16, 86.68], ["M9", 529.16, 174.68], ["M9", 529.16, 180.68],
    ["M9", 529.16, 186.68], ["M9", 579.16, 24.68], ["M9", 579.16, 30.68], ["M9", 579.16, 36.68],
    ["M9", 579.16, 124.68], ["M9", 579.16, 130.68], ["M9", 579.16, 136.68], ["M9", 579.16, 224.68],
    ["M9", 579.16, 230.68], ["M9", 579.16, 236.68], ["M9", 629.16, 74.68], ["M9", 629.16, 80.68],
    ["M9", 629.16, 86.68], ["M9", 629.16, 174.68], ["M9", 629.16, 180.68], ["M9", 629.16, 186.68],
]

[[mode]]
name = "func"
sdc = ["constraints/wdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_top_shift.sdc"]

# Inputs that the specification accepts and ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "APB addresses are word addresses, so apb_paddr[1:0] is ignored, and apb_pprot is accepted and ignored"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.u_clear_request.request", "u_control.u_apb.u_load_request.request", "u_control.u_apb.u_snapshot_request.request", "u_control.u_clear.ack", "u_control.u_errors.error", "u_control.u_load.ack", "u_control.u_snapshot.ack"]
reason = "request and acknowledge of the four-phase handshakes of table load, snapshot and error clear, and the error bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_pclk_reset.meta", "u_control.u_pclk_reset.rst_n_sync"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_clk_reset.meta", "u_control.u_clk_reset.rst_n_sync"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.u_clk_reset.rst_n_sync"]
reason = "the clk domain's reset reaches the pclk domain only through the two-flop synchronizer of STATUS.CLK_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.u_stage.g_word[*].g_byte[*].byte_value", "u_control.u_apb.table_index"]
to = ["u_dispatch.bc_data", "u_control.load_index"]
reason = "the staging area and TABLE_INDEX are held while LOAD_BUSY is 1 and are taken in clk after the synchronized load request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.clear_mask"]
to = ["u_control.u_errors.mask"]
reason = "the clear mask is held while CLEAR_BUSY is 1 and is taken in clk after the synchronized clear request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_snapshot_bank.q"]
to = ["u_control.u_apb.u_snapshot_copy.q"]
reason = "the snapshot copies are held in clk until the acknowledge, and are taken in pclk after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
