# Lane settings

# Floorplan
# The outline follows the synthesized cell area, grown by what comes after synthesis, at 48% of the
# core outside the SRAMs and their halos. The first placements grew the area by 18% (scan flip-flops
# 11%, repair buffers 5%, taps 1%), and the clock tree and hold repair are expected to add 7% more.
set target_utilization 0.48
set expected_growth 0.25
set aspect_ratio 1.5

# Steps of the outline: 2.16 um holds whole rows (0.27 um) and M4 tracks (0.048 um), so the SRAMs'
# M4 pins at the core edges sit on tracks; 1.728 um holds whole sites and M5 and M7 tracks.
set core_margin 2.16
set die_step_x 1.728
set die_step_y 2.16
set macro_halo 2.0
set tap_distance 25

# SRAMs by instance: column, position from the bottom, orientation
# Pins face the logic: MY in the west column, R0 in the east column and at the north edge.
set macro_places {
    u_raw0.u_macro   {west 0 MY}
    u_exp0.u_macro   {west 1 MY}
    u_raw1.u_macro   {east 0 R0}
    u_exp1.u_macro   {east 1 R0}
    u_tables.u_macro {north 0 R0}
}

# Pins on the south edge, the clock at its centre
set pin_side bottom
set pin_layers {M3 M5}
set clock_pin clk
set clock_pin_layer M5

# Power grid
set supply_pin_layer M6

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set max_fanout 24

# Clock tree
# The tree is estimated with the RC of M6 and M5 (horizontal, vertical), where it is routed, because
# the platform's clock wire value has more than twice their resistance. Skew is held to 30 ps of the
# 40 ps that the lane is given, leaving 10 ps for routing.
set clock_rc_layers {M6 M5}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Clock gates stay where placement put them before the tree is built
set clock_gate_centroid 0
set clock_max_skew 30
set clock_trunk_port clk
set clock_trunk_layers ""
set clock_trunk_levels 0
# Each SRAM's clock pin has a buffer of its own. The pin takes 25 fF, where a BUFx4f gave 82 ps of
# slew and 55 ps of delay, about 30 ps more than a leaf buffer with its registers, which made the SRAMs
# the lane's latest clock pins (clock-1).
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree
# Flat timing of the top sees hold inside a lane up to 6 ps worse than the lane alone.
set hold_margin 6
set hold_repair_missed_only 0
set input_hold_extra {}
set hold_buffer BUFx2_ASAP7_75t_R

# Routing
# The router may reach cell pins on M1, under the signal layers of the global routes.
set route_adjustments {M2-M6 0.25}
set route_bottom_layer M1
set route_iterations 64
set reroute_after_repair 0
# Setup repair on the routed lane may take out buffers
set routed_buffer_removal 1

# Scan
set scan_chains {clk {0 1 2 3 4}}
set scan_max_length 2500

# Reports
# The pointer register that closes the decode loop
set loop_register {u_pointer\.pointer\[}
