# SDC view on the hand-off views

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set ports $::env(PORTS)

# Stop on missing inputs before any of them is read
set missing {}
foreach {name what} [list NETLIST netlist SPEF "slow-corner SPEF" SDC_VIEW "$mode constraints"] {
    set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {$path eq "" || ![file isfile $path]} {
        lappend missing "$what ($path)"
    }
}
foreach lib $::env(BLOCK_LIBS) {
    if {![file isfile $lib]} {
        lappend missing "block view ($lib)"
    }
}
if {[llength $missing]} {
    error "sdc view: missing [join $missing {, }]"
}
puts "SDC view: $level $mode from $::env(SDC_VIEW)"

# Read the slow corner's cells, the SRAM and the blocks' slow views
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Refuse every file that the view might source, so that it is read on its own text alone
rename source ::sdc_view_source
proc source {args} {
    error "sdc view: the constraints source [lindex $args end]"
}
read_sdc $::env(SDC_VIEW)
rename source {}
rename ::sdc_view_source source

# Read the parasitics after the constraints, which set the port loads
read_spef $::env(SPEF)
report_parasitic_annotation

# Time one input budget into a register
set inputs [get_ports $ports]
if {[llength $inputs] == 0} {
    error "sdc view: no input port matches $ports"
}
set ends [find_timing_paths -from $inputs -to [all_registers -data_pins] -path_delay max \
    -sort_by_slack -group_path_count 1]
set report [open $::env(REPORT) w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "ports [llength $inputs]"
foreach end $ends {
    set slack [get_property $end slack]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $report "path setup $slack $startpoint $endpoint"
    puts "SDC view: $level $mode setup slack $slack ps, $startpoint to $endpoint"
}
report_checks -from $inputs -to [all_registers -data_pins] -path_delay max -format full_clock_expanded \
    -fields {input_pin} -digits 1
puts $report "end"
close $report
