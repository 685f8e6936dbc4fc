# Stage set-up

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/$level.tcl

# Corners of a stage. Placement is timed at the slow corner alone, and the stages from the clock
# tree on at the slow and the fast corner together, so that hold is repaired where it is tightest.
set timing_corners {SS}

# A hardened block's view of another corner, named as the views stage writes them
proc block_view {lib corner} {
    return [regsub {_SS\.lib$} $lib "_$corner.lib"]
}

# The SRAM has one typical view for every corner, and a library name may be read only once, so each
# corner reads a copy under a name of its own
proc sram_view {corner} {
    set source [open $::sram_lib]
    set text [read $source]
    close $source
    set copy $::build/views_in/[file rootname [file tail $::sram_lib]]_$corner.lib
    file mkdir [file dirname $copy]
    set file [open $copy w]
    puts -nonewline $file [regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$corner)"]
    close $file
    return $copy
}

# Read the Liberty of the stage's corners
proc read_timing_libraries {} {
    if {[llength $::timing_corners] == 1} {
        foreach lib [corner_libs SS] {
            read_liberty $lib
        }
        read_liberty $::sram_lib
        foreach lib $::env(BLOCK_LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [sram_view $corner]
        foreach lib $::env(BLOCK_LIBS) {
            read_liberty -corner $corner [block_view $lib $corner]
        }
    }
}

# Read the constraints, wire values and barred cells
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)

    # Leave scan_en free in the flow so that shift paths are timed and repaired too. The sign-off
    # modes hold it at 0 or 1. scan_en itself only changes between shifts, so every path from it,
    # to clk and pclk registers alike, is bounded by the 10 ns shift period, and hold is timed as usual.
    unset_case_analysis [get_ports scan_en]
    set_max_delay 10000 -from [get_ports scan_en]

    source $::rc_file

    # Bar the cells outside the approved list, of the libraries that are read
    set banned {}
    set file [open $::env(DONT_USE)]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name ne "" && [get_lib_cells -quiet */$name] ne ""} {
            lappend banned $name
        }
    }
    close $file
    set_dont_use $banned
}

# Open a stage's checkpoint
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_timing_libraries
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Write a stage's checkpoint
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def

    run_checks $stage
}

# Hand over to the tool's own end-of-run checks, where the make include names a hook
proc run_checks {stage} {
    set ::stage $stage
    if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
        uplevel #0 source $::env(STAGE_HOOK)
    }
}

# Instances of a master, by name pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Stop unless every macro is fixed inside the core, on the manufacturing grid, in an allowed
# orientation and clear of the others
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            error "macro $name is in [$inst getOrient], not one of $orientations"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Macro check: [expr {[llength $boxes] / 2}] macros fixed inside the core, on grid and apart"
}
