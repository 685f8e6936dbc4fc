# Top settings

# Floorplan
# Two rows of lanes face a horizontal spine: the upper row in R0, the lower row mirrored (MX).
# Lane k stands in column k/2, in the upper row when k is even. The outline is about 2.5:1, with
# at least the edge margin west and east of the lanes for the spine's end stages.
set lane_master wdec_lane
# Channels of 11.88 um make the lane pitch (167.4 um) a multiple of the M7 grid's 5.4 um, so that
# every lane's centre line meets the grid alike (see top_pdn.tcl).
set lane_channel 11.88
# Each lane's centre line stands where the M7 grid of top_pdn.tcl puts a VSS and VDD pair about it, at
# 3.456 um plus a multiple of 5.4 um from the die's west edge
set lane_centre_grid {3.456 5.4}
set spine_height 47.52
set edge_margin 8.64
set aspect_ratio 2.5

# The clk reset synchronizer stands in a fence of this size at the south-west corner of the core
set reset_synchronizer u_control.u_clk_reset
set reset_fence_size 8.64

# Steps of the outline, as for the lane
set core_margin 2.16
set die_step_x 1.728
set die_step_y 2.16
set macro_halo 2.0
set tap_distance 25
set max_utilization 0.70
set block_rows {upper R0 lower MX}

# Pins by edge: the stream enters west and the words leave east at the spine on M4 and M6. APB
# sits at the centre of the south edge, the clock and reset of clk near its west corner, and the
# test ports along the rest of it, on M7 to cross the lower row of lanes.
set pin_side ""
set pin_sides {
    s_axis_* left
    wb_* right
    clk bottom
    rst_n bottom
    pclk bottom
    presetn bottom
    apb_* bottom
    irq bottom
    scan_* bottom
}
set spine_pins {s_axis_* wb_*}
set spine_pin_layers {M4 M6}
set south_pin_layer M7
set corner_pins {clk rst_n}
set corner_distance 10.0
set centre_pins {pclk presetn apb_* irq}
set centre_span 0.5

# Power grid
set supply_top_layer M9

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
# A target of 0.50 left a few M2 gcell edges at the spine's centre line one track over the capacity
# held back for the detailed router (top-route-3). 0.45 spreads the spine's logic, but still leaves
# a few such edges (top-route-5), as did padding its cells by one or two sites.
set place_density 0.45
set max_fanout 24

# Clock tree
# The trunk runs from the south-west corner north on M7 and east along the spine on M6, under a rule
# of double width and spacing, and the tree is estimated with the RC of those two layers. The trunk
# is the chain of buffers from the port and the branches into the columns.
set clock_rc_layers {M6 M7}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Clock gates stand in the middle of their registers before the tree is built
set clock_gate_centroid 1
set clock_max_skew 30
set clock_trunk_port clk
set clock_trunk_layers M6-M7
set clock_trunk_levels 1
set sram_clock_buffer ""

# Timing repair after the tree
# Hold is repaired only where it is missed, to 6 ps: the repair's default, which also pads ends that
# meet hold narrowly and aims past the margin, spent 14.8% of the cell area on hold buffers
# (top-route-6 trial), against 6.1% for this way (top-route-7 trial). Sign-off's extraction reads
# the top's scan hops 0.7 to 2.4 ps thinner than the flow's (flat-2), and a margin of 3 ps left
# +0.6 ps in sign-off (top-route-18).
set hold_margin 6
set hold_repair_missed_only 1
# The clocked inputs get 25 ps more hold than the SDC asks in the flow: flat timing of the whole
# block counts their budget from a mean clock arrival 19 to 24 ps earlier. With the stream inputs
# alone padded by 20 ps, a scan input still missed hold by 12 ps there (top-route-8 trial), and with
# every clocked input padded by 20 ps a stream input missed it by 0.5 ps (top-route-9).
set input_hold_extra {s_axis_* 25 wb_ready 25 scan_en 25 scan_in* 25}
set hold_buffer BUFx2_ASAP7_75t_R

# Routing
# The spine carries its buses on the horizontal layers, where a quarter held back left about 200
# edges of the spine one or two tracks over, and 15% still left 74. The detailed router cleared the
# first case, so those layers keep 10% back.
set route_adjustments {M2-M7 0.25 M2 0.10 M4 0.10 M6 0.10}
set route_bottom_layer M1
set route_iterations 64
set reroute_after_repair 1
# Setup repair on the routed top takes out no buffer, so that no port loses its port buffer there
set routed_buffer_removal 0

# Scan: four chains of clk flip-flops and one of pclk flip-flops, after the lanes' chains
set scan_chains {clk {0 1 2 3} pclk {4}}
set scan_max_length 2500

# Reports
set loop_register {}
