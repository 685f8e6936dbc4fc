# Constraints view of a hardened level

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set mode $::env(MODE)
file mkdir $build/views
read_db $build/final/$level.odb

# Load the slow corner
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}

# Read the parasitics ahead of the constraints, because each port budget takes its reference pin
# from the clock arrivals seen while the constraints are read. The pin is chosen at the slow corner.
read_spef $build/final/${level}_SS.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write the constraints as read, with every reference pin named, so that the view sources nothing
write_sdc $build/views/${level}_$mode.sdc
