# Layout picture

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_DIR)

# Read the final layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $build/final/$level.def

# Draw the cells, macros, pins and clock nets without the supply grid and fill, which would hide them
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build/images/$level.png
