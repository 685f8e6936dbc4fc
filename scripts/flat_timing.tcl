# Flat timing across the lane and the top

source $::env(FLOW_DIR)/platform.tcl
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    error "flat timing: unknown corner '$corner', expected slow or fast"
}
set library [dict get {slow SS fast FF} $corner]

# Stop on missing inputs before any of them is read
set missing {}
proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        lappend ::missing "$what ($path)"
    }
    return $path
}
proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set top_netlist [need [setting TOP_NETLIST] "top netlist"]
set lane_netlist [need [setting LANE_NETLIST] "lane netlist"]
set sdc_file [need [setting SDC_FILE] "$mode constraints"]
set top_spef [setting TOP_SPEF]
set lane_spef [setting LANE_SPEF]
if {!$ideal || $top_spef ne "" || $lane_spef ne ""} {
    need $top_spef "top SPEF of the $corner corner"
    need $lane_spef "lane SPEF of the $corner corner"
}
set watch_file [setting WATCH_PINS]
if {$watch_file ne ""} {
    need $watch_file "list of watched endpoints"
}
if {[llength $missing]} {
    error "flat timing: missing [join $missing {, }]"
}
puts "Flat timing: $mode mode at the $corner corner"

# Read this corner's cells alone. The SRAM has one typical view for every corner.
define_corners $corner
foreach lib [corner_libs $library] {
    read_liberty $lib
}
read_liberty $sram_lib

# Link the top over the lane's own netlist
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier $::env(TOP_MODULE)
set lanes [get_cells -hierarchical -filter "ref_name == $::env(LANE_MODULE)"]
if {[llength $lanes] == 0} {
    error "flat timing: no instance of $::env(LANE_MODULE) in $::env(TOP_MODULE)"
}
puts "Flat timing: [llength $lanes] instances of $::env(LANE_MODULE)"

# Read each lane's parasitics at its own instance, then the top's
if {$top_spef ne ""} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
    read_spef $top_spef
    puts "Flat timing: parasitics of the $corner corner read"
}
report_parasitic_annotation

# Read the mode's constraints, timed through the built tree
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
report_units

# Report slack
set report [open $::env(REPORT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "lanes [llength $lanes]"
puts $report "clocks [expr {$ideal ? "ideal" : "propagated"}]"
foreach {side name} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    puts $report "slack $name $wns $tns"
    puts "Flat timing: $mode $name at the $corner corner, worst slack $wns ps, total negative slack $tns ps"
}
report_checks -path_delay min_max -digits 1

# List the worst paths of each group, and those of the scan ports
proc list_paths {report class args} {
    foreach {side name} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
        if {[llength $ends] == 0} {
            error "flat timing: no $name path of class $class"
        }
        foreach end $ends {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            set startpoint [get_full_name [get_property $end startpoint]]
            puts $report "path $name $class $slack $endpoint $startpoint"
            puts "Flat timing: $name path ($class) $slack ps, $startpoint to $endpoint"
        }
    }
}
list_paths $report worst -group_path_count 3
list_paths $report scan_in -from [get_ports {scan_in[*]}] -group_path_count 3
list_paths $report scan_out -to [get_ports {scan_out[*]}] -group_path_count 3

# Measure the clock arrival at every flip-flop and macro clock pin, midway between early and late
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count 0
    set latest {}
    set earliest {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "flat timing: no rising arrival of $name at [get_full_name $pin]: $text"
        }
        set arrival [expr {($early + $late) / 2.0}]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        incr count
    }
    if {$count == 0} {
        error "flat timing: $name reaches no register"
    }
    lassign $latest late late_pin
    lassign $earliest early early_pin
    puts $report "clock $name $count $late $early $late_pin $early_pin"
    puts "Flat timing: $name reaches $count clock pins, latest $late ps at $late_pin, earliest $early ps at $early_pin"
}

# Report the worst hold path into each watched endpoint
if {$watch_file ne ""} {
    set file [open $watch_file]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        set name [string trim $name]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "flat timing: watched endpoint $name is not one pin of the flat design"
        }
        set ends [find_timing_paths -path_delay min -to $pin]
        if {[llength $ends] == 0} {
            puts $report "watch hold none $name -"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set startpoint [get_full_name [get_property $end startpoint]]
        puts $report "watch hold $slack $name $startpoint"
        puts "Flat timing: watched $name, hold slack $slack ps from $startpoint"
        report_checks -path_delay min -to $pin -digits 1
    }
}

# Time the scan_en tree in shift mode, one capture clock at a time
# The case analysis on scan_en is lifted only after every other figure is written. Each clock is
# timed alone, because the 909 ps bound on the clk and pclk crossings would hide its own paths.
if {$mode eq "shift" && !$ideal} {
    set scan_en [get_ports scan_en]
    set enable_pins [get_pins -hierarchical */SE]
    unset_case_analysis $scan_en
    set timed 0
    foreach clock {clk pclk} {
        # Give scan_en the shift constraints' test-port budget, 40% of the period
        # Without -add_delay the maximum replaces the previous clock's delay, both edges and sides.
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 4000 $scan_en
        set_input_delay {*}$outside -min 0 $scan_en
        list_paths $report scan_en_$clock -from $scan_en -to [get_clocks $clock]
        report_checks -from $scan_en -to [get_clocks $clock] -path_delay min_max -digits 1

        # Count the test-enable pins reached, and the clock gates among them
        set ends [find_timing_paths -path_delay min -from $scan_en -to [get_clocks $clock] \
            -group_path_count [llength $enable_pins] -endpoint_path_count 1 -sort_by_slack]
        set gates {}
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
                lappend gates $pin
            }
        }
        incr timed [llength $ends]
        puts "Flat timing: scan_en into $clock reaches [llength $ends] test-enable pins, [llength $gates] of them on clock gates"
        if {[llength $gates]} {
            report_checks -from $scan_en -to $gates -path_delay min_max -digits 1
        }
    }
    puts "Flat timing: scan_en times $timed of the [llength $enable_pins] test-enable pins"
}

puts $report "end"
close $report
