# Routing

source $::env(FLOW_DIR)/common.tcl
set timing_corners {SS FF}
set ::clock_tree_built 1
load_stage 7_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $clock_rc_layers
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
file delete $reports/congestion.rpt $reports/congestion_repair.rpt $reports/congestion_global.rpt

# Route globally, with some of each layer held back for the detailed router
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair setup and hold on the global routes, and route the changed nets again
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Route every net globally once more, where the level asks for it. Incremental routing reroutes only
# the nets that the repair changed, and around the top's hold buffers in the spine it left two gcell
# edges one track over the capacity held back (top-route-17), where a full route left one.
if {$reroute_after_repair} {
    global_route -congestion_report_file $reports/congestion_repair.rpt -verbose
}

# Keep the global route's congestion report, since the incremental routes of later repairs write
# the same file. The router writes none where no gcell edge is over capacity.
if {[file exists $reports/congestion_repair.rpt]} {
    file copy $reports/congestion_repair.rpt $reports/congestion_global.rpt
}

# Time the global routes at each corner
estimate_parasitics -global_routing
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/grt_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -format slack_only -digits 1 > $reports/grt_summary_$corner.rpt
    report_checks -corner $corner -path_delay min -format slack_only -digits 1 >> $reports/grt_summary_$corner.rpt
}
report_tns -digits 1 > $reports/grt_summary.rpt
report_wns -digits 1 >> $reports/grt_summary.rpt

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations \
    -verbose 1

# Repair antennas, and route again where diodes went in
if {[repair_antennas]} {
    detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations \
        -verbose 1
}
check_antennas -report_file $reports/antennas.rpt

# Repair setup and hold once more on the extracted wires, and route the changed nets again. Hold on
# the stream inputs moved by 20 ps from the global routes to extraction.
repair_routed

# Fill every gap in the rows, and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_route
