# Final database, parasitics and timing

source $::env(FLOW_DIR)/common.tcl
set timing_corners {SS FF}
set ::clock_tree_built 1
load_stage 9_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $build/final
set reports $build/reports
file mkdir $final $reports

# Write the database and the netlist before extraction, which drops the router's patches
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $final/$level.v

# Extract the routed wires once, since the platform has one set of rules, and give each corner its copy
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/${level}_SS.spef
file copy -force $final/${level}_SS.spef $final/${level}_FF.spef
file copy -force $final/${level}_SS.spef $final/${level}_TT.spef
foreach corner $timing_corners {
    read_spef -corner $corner $final/${level}_$corner.spef
}

# Time each corner on the extracted wires
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_$corner.rpt
    report_checks -corner $corner -path_delay max -format slack_only -digits 1 > $reports/final_slack_$corner.rpt
    report_checks -corner $corner -path_delay min -format slack_only -digits 1 >> $reports/final_slack_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $reports/final_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/final_latency_$corner.rpt
}

# Report the clock arrival at the clock pin of each hardened block
set file [open $reports/final_block_clocks.rpt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $sram_master} {
        continue
    }
    foreach corner $timing_corners {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/clk]}
        puts $file "[$inst getName] $corner\n$text"
    }
}
close $file

report_tns -digits 1 > $reports/final_summary.rpt
report_wns -digits 1 >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_cell_usage > $reports/final_cells.rpt

# Count the hold buffers that repair put in (hold1, hold2 and so on), against the placed cell area.
# The lane has registers named hold too.
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set file [open $reports/final_hold_cells.rpt w]
puts $file [format "hold buffers %.1f um2 of %.1f um2 cell area (%.1f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $file
puts [format "Final: hold buffers %.1f um2 of %.1f um2 cell area (%.1f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

run_checks final
