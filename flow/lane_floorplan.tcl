# Lane floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Find the SRAMs by master and by name
set block [ord::get_db_block]
set srams [instances_of $sram_master]
if {[llength $srams] != [dict size $macro_places]} {
    error "found [llength $srams] instances of $sram_master, expected [dict size $macro_places]"
}
foreach name [dict keys $macro_places] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} {
        error "no $sram_master named $name"
    }
}

# Add up the standard-cell and SRAM areas
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Count each SRAM's halo only inside the core: the columns stand against the west and east edges,
# the lowest SRAM of each column on the south edge, and the table store on the north edge.
set sram_area 0.0
dict for {name place} $macro_places {
    lassign $place column position orientation
    set width [expr {$sram_width + ($column eq "north" ? 2 : 1) * $macro_halo}]
    set height [expr {$sram_height + ($column eq "north" || $position == 0 ? 1 : 2) * $macro_halo}]
    set sram_area [expr {$sram_area + $width * $height}]
}

# Size the outline: the grown cell area at the target utilization plus the SRAMs with their halos
# fill the core, and the die keeps its aspect ratio with the core margin all round.
set core_area [expr {$cell_area * (1 + $expected_growth) / $target_utilization + $sram_area}]
set margin $core_margin
set height [expr {(2 * $margin * (1 + $aspect_ratio) + sqrt(4 * $margin * $margin * (1 - $aspect_ratio) * (1 - $aspect_ratio) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set die_height [expr {round($height / $die_step_y) * $die_step_y}]
set die_width [expr {round($aspect_ratio * $die_height / $die_step_x) * $die_step_x}]
puts [format "Lane outline: cells %.1f um2, SRAMs with halos %.1f um2, core %.1f um2, die %.3f x %.3f um" \
    $cell_area $sram_area $core_area $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs in two columns against the west and east core edges and one at the north edge
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set pitch_y [expr {ceil(($sram_height + 2 * $macro_halo) / $die_step_y) * $die_step_y}]
dict for {name place} $macro_places {
    lassign $place column position orientation
    switch $column {
        west {
            set x $core_left
            set y [expr {$core_margin + $position * $pitch_y}]
        }
        east {
            set x [expr {$core_right - $sram_width}]
            set y [expr {$core_margin + $position * $pitch_y}]
        }
        north {
            # Keep the site grid in x, and the M4 pins on their 0.048 um tracks in y
            set x [expr {round(($die_width - $sram_width) / 2 / 0.054) * 0.054}]
            set y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros {R0 MY}

# Cut the rows around the SRAMs and add taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Put the clock pin at the centre of the south edge, on an M5 track (0.012 um + k x 0.048 um)
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Keep the other pins on the south edge between the SRAM columns
set pin_start [expr {$core_left + $sram_width + $macro_halo}]
set pin_end [expr {$core_right - $sram_width - $macro_halo}]
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:0-$pin_start -exclude bottom:$pin_end-$die_width

save_stage 1_floorplan
