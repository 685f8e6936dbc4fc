# Hold slack of every end at the fast corner, on given parasitics

source $::env(FLOW_DIR)/platform.tcl

# Open the final database with the fast corner's views
read_db $::env(ODB_FILE)
foreach lib [corner_libs FF] {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# List each end within the window, worst path only
puts "Timing hold ends under $::env(SLACK_MAX) ps with $::env(SPEF_FILE)"
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 4 -slack_max $::env(SLACK_MAX) > $::env(OUT_FILE)
puts "Hold ends written to $::env(OUT_FILE)"
