# Top floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist with the lane's abstract
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Find the lanes by master, each with its index from the instance name
set block [ord::get_db_block]
set lanes {}
foreach inst [instances_of $lane_master] {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index] || [dict exists $lanes $index]} {
        error "no single lane index in the instance name [$inst getName]"
    }
    dict set lanes $index $inst
}
set lane_count [dict size $lanes]
if {$lane_count == 0 || $lane_count % 2} {
    error "found $lane_count lanes, expected an even number"
}
for {set index 0} {$index < $lane_count} {incr index} {
    if {![dict exists $lanes $index]} {
        error "no lane $index among [dict keys $lanes]"
    }
}

# Size the outline from the lane: two rows around the spine, the columns with their channels
set dbu [$block getDbUnitsPerMicron]
set lane [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set columns [expr {$lane_count / 2}]
set row_width [expr {$columns * $lane_width + ($columns - 1) * $lane_channel}]
set die_height [expr {ceil((2 * $lane_height + $spine_height + 2 * $core_margin) / $die_step_y) * $die_step_y}]
set die_width [expr {max($aspect_ratio * $die_height, $row_width + 2 * ($core_margin + $edge_margin))}]
set die_width [expr {ceil($die_width / $die_step_x) * $die_step_x}]
puts [format "Top outline: %d lanes of %.3f x %.3f um in %d columns, die %.3f x %.3f um" \
    $lane_count $lane_width $lane_height $columns $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place lane k in column k/2, the even lanes in the upper row in R0 and the odd ones mirrored below,
# so that every lane's pin edge faces the spine
set row_left [expr {round(($die_width - $row_width) / 2 / 0.216) * 0.216}]

# Move the rows east onto the M7 grid where the centred position misses it
lassign $lane_centre_grid grid_origin grid_pitch
set grid_miss [expr {fmod($row_left + $lane_width / 2 - $grid_origin, $grid_pitch)}]
if {$grid_miss > 0.001 && $grid_miss < $grid_pitch - 0.001} {
    set row_left [expr {$row_left + $grid_pitch - $grid_miss}]
}
if {$row_left < $core_margin + $edge_margin || $row_left + $row_width > $die_width - $core_margin - $edge_margin} {
    error [format "lane rows at %.3f um leave less than the edge margin" $row_left]
}
set lower_y $core_margin
set upper_y [expr {$core_margin + $lane_height + $spine_height}]
dict for {index inst} $lanes {
    set x [expr {$row_left + ($index / 2) * ($lane_width + $lane_channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}
check_macros [dict values $block_rows]
set spine_bottom [expr {$core_margin + $lane_height}]
set spine_top [expr {$core_margin + $lane_height + $spine_height}]

# Hold the clk reset synchronizer in a fence at the south-west corner, where rst_n enters. Left free,
# placement pulls it towards the spine and the asynchronous reset then crosses the die to reach it.
set fence [odb::dbRegion_create $block reset_synchronizer]
$fence setRegionType EXCLUSIVE
set fence_low [expr {round($core_margin * $dbu)}]
set fence_high [expr {round(($core_margin + $reset_fence_size) * $dbu)}]
odb::dbBox_create $fence $fence_low $fence_low $fence_high $fence_high
set group [odb::dbGroup_create $fence reset_synchronizer]
set members 0
foreach inst [$block getInsts] {
    if {[string match "$reset_synchronizer.*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members != 2} {
    error "found $members flip-flops of $reset_synchronizer, expected 2"
}

# Regions of the spine for the units that the level names: west and east as fractions of the die's
# width, bottom and top as fractions of the spine's height. The units' cells join their region at the
# first global placement, after scan insertion has replaced the flip-flops.
if {[info exists spine_regions]} {
    set spine_low [expr {$spine_bottom + $macro_halo}]
    set spine_span [expr {$spine_top - $macro_halo - $spine_low}]
    dict for {name region_spec} $spine_regions {
        lassign $region_spec units west east bottom top
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($west * $die_width * $dbu)}] [expr {round(($spine_low + $bottom * $spine_span) * $dbu)}] \
            [expr {round($east * $die_width * $dbu)}] [expr {round(($spine_low + $top * $spine_span) * $dbu)}]
        odb::dbGroup_create $region $name
    }
}

# Keep the channels between lanes free of rows, and add taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x [expr {$lane_channel / 2}] \
    -halo_width_y $macro_halo

# Stream west and output east, at the spine on M4 and M6
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + $macro_halo}] [expr {$spine_top - $macro_halo}]]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:$spine_range
set_io_pin_constraint -pin_names [get_ports {wb_*}] -region right:$spine_range

# Clock and reset of clk within the corner distance of the south-west corner
set corner_range [format "0-%.3f" $corner_distance]
set_io_pin_constraint -pin_names [get_ports $corner_pins] -region bottom:$corner_range

# APB at the centre of the south edge, the test ports on either side of it
# Pins snap to tracks up to a pitch past the ends of a region, so the region stops a micron short.
set centre_low [expr {$die_width * (1 - $centre_span) / 2 + 1}]
set centre_high [expr {$die_width * (1 + $centre_span) / 2 - 1}]
set_io_pin_constraint -pin_names [get_ports $centre_pins] -region bottom:[format "%.3f-%.3f" $centre_low $centre_high]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[format "%.3f-%.3f" [expr {$corner_distance + 5}] [expr {$die_width - 5}]]

place_pins -hor_layers $spine_pin_layers -ver_layers $south_pin_layer -exclude top:*

save_stage 1_floorplan
