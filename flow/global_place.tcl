# First global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_pdn

# Put the units that the level holds in regions of the spine into them
if {[info exists spine_regions]} {
    set block [ord::get_db_block]
    dict for {name region_spec} $spine_regions {
        set group [$block findGroup $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach unit [lindex $region_spec 0] {
                if {[string match "$unit.*" [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        puts "Spine region $name: $members cells"
    }
}

# Spread the cells for wire length alone, with the free pins floating on their edges
global_placement -skip_io -density $place_density

# Order the free pins by the cells they reach
if {$pin_side ne ""} {
    place_pins -hor_layers M4 -ver_layers $pin_layers
}

save_stage 4_gplace
