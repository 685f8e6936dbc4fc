# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_scan_insert

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps of the spine, M7 straps over everything, and the M8 and M9 mesh whose M9 straps
# carry the bumps. M8 and M9 straps are 2 um wide, the deck's widest, VDD and VSS alternating, each
# net every 8.4 um, the densest that the grid generator lays. A bump's 16 um pad lands on one or two
# straps of its net. Single 1.6 um straps of each net every 25 um, each bump feeding one, and M7
# straps 10.8 um apart dropped 8.4% at the slow corner's power in the sign-off IR check.
define_pdn_grid -name core -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of each net every 5.4 um, in VSS and VDD pairs 0.82 um apart that straddle every lane's
# centre line, VSS 0.35 um west of it and VDD 0.47 um east (the lanes stand on a multiple of 5.4 um,
# and the first strap, VSS, lies at the core's edge plus the offset). The IR check draws each lane's
# current from the middle of each of its 0.288 um M6 supply pins: with VDD and VSS straps
# alternating every 2.7 um, up to 1.9 mA of a pin's current ran 1.9 um along it from the nearest
# strap, some 4.7 mV of the lane's drop. With the VDD strap on the centre line and VSS 0.82 um away,
# VDD dropped 1.68% and VSS 2.02%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.276 -pitch 5.4 -offset 0.946
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width 2.0 -spacing 2.2 -pitch 8.4 -offset 2.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default vias between M6 and M7 and between M8 and M9 break the cut spacing rules, so the
# cuts are set apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name lanes -macro -cells $lane_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Keep the M7 straps out of a band along each lane's pin edge. The lanes' pins sit there on M3
# and M5, densest about the lane's centre line (clk among them), and with a supply pair over that
# line the global router found the gcell edges into the pins short of free tracks (top-route-16).
# The band is held by a blockage on M7 while the grid is built, and the blockage is taken away
# after, so that signal wires can use it. The straps keep their vias to M8 on both sides of it,
# and the lanes' lowest M6 supply pins lie beyond it.
set pin_band_outside 1.5
set pin_band_inside 1.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set pin_bands {}
foreach inst [instances_of $lane_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set edge [$box yMin]
        set y1 [expr {$edge - round($pin_band_outside * $dbu)}]
        set y2 [expr {$edge + round($pin_band_inside * $dbu)}]
    } else {
        set edge [$box yMax]
        set y1 [expr {$edge - round($pin_band_inside * $dbu)}]
        set y2 [expr {$edge + round($pin_band_outside * $dbu)}]
    }
    lappend pin_bands [odb::dbObstruction_create [ord::get_db_block] $m7 [$box xMin] $y1 [$box xMax] $y2]
}

pdngen

foreach band $pin_bands {
    odb::dbObstruction_destroy $band
}

# Check both supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
