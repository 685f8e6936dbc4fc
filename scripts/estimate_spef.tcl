# Placement parasitics for a timing smoke test

source $::env(FLOW_DIR)/platform.tcl

# Open the placed database with the slow corner's views
read_db $::env(ODB_FILE)
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
source $rc_file

# Estimate the wires from the placement and write them out
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
puts "Estimated parasitics written to $::env(SPEF_FILE)"
