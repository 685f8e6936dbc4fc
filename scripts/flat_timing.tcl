# Flat timing across the lane and the top

source $::env(FLOW_DIR)/platform.tcl
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set corners {slow SS fast FF}

# Stop on missing inputs before any of them is read
set missing {}
proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        lappend ::missing "$what ($path)"
    }
    return $path
}
set top_netlist [need $::env(TOP_NETLIST) "top netlist"]
set lane_netlist [need $::env(LANE_NETLIST) "lane netlist"]
set sdc_file [need $::env(SDC_FILE) "top SDC"]
foreach {corner library} $corners {
    set upper [string toupper $corner]
    foreach level {TOP LANE} {
        set name ${level}_SPEF_$upper
        set spef($level,$corner) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
        if {!$ideal || $spef($level,$corner) ne ""} {
            need $spef($level,$corner) "[string tolower $level] SPEF of the $corner corner"
        }
    }
}
if {[llength $missing]} {
    error "flat timing: missing [join $missing {, }]"
}

# Read both corners' cells. The SRAM has one typical view, and a library name is read only once,
# so each corner reads a copy of it under a name of its own.
define_corners {*}[dict keys $corners]
set file [open $sram_lib]
set sram_text [read $file]
close $file
foreach {corner library} $corners {
    foreach lib [corner_libs $library] {
        read_liberty -corner $corner $lib
    }
    set copy [file join [file dirname $::env(REPORT)] [file rootname [file tail $sram_lib]]_$corner.lib]
    set file [open $copy w]
    puts -nonewline $file [regsub {library\s*\(\s*(\w+)\s*\)} $sram_text "library (\\1_$corner)"]
    close $file
    read_liberty -corner $corner $copy
}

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
foreach {corner library} $corners {
    if {$spef(TOP,$corner) eq ""} {
        continue
    }
    foreach lane $lanes {
        read_spef -corner $corner -path [get_full_name $lane] $spef(LANE,$corner)
    }
    read_spef -corner $corner $spef(TOP,$corner)
    puts "Flat timing: parasitics of the $corner corner read"
}
report_parasitic_annotation

# Read the top's functional constraints, timed through the built tree
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
report_units

# Report slack by corner
set report [open $::env(REPORT) w]
puts $report "lanes [llength $lanes]"
puts $report "clocks [expr {$ideal ? "ideal" : "propagated"}]"
foreach {corner library} $corners {
    foreach {side name} {max setup min hold} {
        set wns [worst_slack -$side -scene $corner]
        set tns [total_negative_slack -$side -scene $corner]
        puts $report "slack $name $corner $wns $tns"
        puts "Flat timing: $name at the $corner corner, worst slack $wns ps, total negative slack $tns ps"
    }
    report_checks -path_delay min_max -scenes $corner -digits 1
}

# Measure the clock arrival at every flip-flop and macro clock pin, midway between early and late
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach {corner library} $corners {
        set count 0
        set latest {}
        set earliest {}
        foreach pin $pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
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
        puts $report "clock $name $corner $count $late $early $late_pin $early_pin"
        puts "Flat timing: $name at the $corner corner reaches $count clock pins, latest $late ps at $late_pin,\
              earliest $early ps at $early_pin"
    }
}
puts $report "end"
close $report
