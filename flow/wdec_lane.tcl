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

# Scan
set scan_chains {clk {0 1 2 3 4}}
set scan_max_length 2500

# Reports
# The pointer register that closes the decode loop
set loop_register {u_pointer\.pointer\[}
