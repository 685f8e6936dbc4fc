# Placement

source $::env(FLOW_DIR)/common.tcl
load_stage 5_scan_stitch
set reports $build/reports
file mkdir $reports

# Bound the fanout, so that scan_en and the other wide nets get buffer trees
set_max_fanout $max_fanout [current_design]

# Place for timing and routes, buffer every port so that none meets logic directly, then repair
# slews, loads and fanout
global_placement -incremental -timing_driven -routability_driven -density $place_density
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on ideal clocks from the legal places, where the long wires over the lanes show
# their real length, and legalize again
estimate_parasitics -placement
repair_timing -setup
buffer_bare_ports
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells and check both nets
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are unconnected"
}

# Time the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_tns -digits 1 > $reports/place_summary.rpt
report_wns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -max -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_cell_usage > $reports/place_cells.rpt

# Time the pointer loop: its register back to itself, and its register to every endpoint that the
# step reaches
set loop_clocks {}
set loop_inputs {}
if {$loop_register ne ""} {
    foreach pin [all_registers -clock_pins] {
        if {[regexp $loop_register [get_full_name [$pin instance]]]} {
            lappend loop_clocks $pin
        }
    }
    foreach pin [all_registers -data_pins] {
        if {[regexp $loop_register [get_full_name [$pin instance]]]} {
            lappend loop_inputs $pin
        }
    }
    if {![llength $loop_clocks]} {
        error "no register matches the loop pattern $loop_register"
    }
    report_checks -path_delay max -from $loop_clocks -to $loop_inputs -fields {fanout cap} -digits 1 \
        > $reports/place_loop.rpt
    report_checks -path_delay max -from $loop_clocks -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap} -digits 1 > $reports/place_loop_fanout.rpt
}

# Check that every endpoint is constrained. Inputs without a delay are left to the endpoints they
# reach, because the asynchronous resets have only a set_max_delay.
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "check_setup reports unconstrained or unclocked paths, see $reports/place_check_setup.rpt"
}

save_stage 6_place
write_verilog -remove_cells [list $tap_cell] $build/6_place.v
