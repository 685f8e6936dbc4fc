# First global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_pdn

# Spread the cells for wire length alone, with the free pins floating on their edges
global_placement -skip_io -density $place_density

# Order the free pins by the cells they reach
if {$pin_side ne ""} {
    place_pins -hor_layers M4 -ver_layers $pin_layers
}

save_stage 4_gplace
