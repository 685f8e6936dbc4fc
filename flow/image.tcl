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

# Draw the cells, macros, pins and clock nets without the supply grid and fill, which would hide
# them, about 1,000 pixels wide
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 1000}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build/images/$level.png
