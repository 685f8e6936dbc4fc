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

    # Where the level asks for it, the flow pads the hold of some inputs further than the SDC does.
    # The SDC counts a port's budget from the mean clock arrival at the registers that the session
    # sees; at the top those are its own, clocked 19 to 24 ps after the mean of the whole block with
    # the lanes' registers, which is what flat timing sees. As in the SDC, the last scan input is
    # pclk's and the other inputs listed are clk's. Each clock's reference pin is found once: found
    # again for each port, after the tree, it took more than ten minutes a stage.
    set scan_inputs [get_ports -quiet {scan_in[*]}]
    set pclk_scan_input "scan_in\[[expr {[llength $scan_inputs] - 1}]\]"
    set references {}
    foreach {pattern extra} $::input_hold_extra {
        foreach port [get_ports -filter "direction == input" $pattern] {
            set clock [expr {[get_full_name $port] eq $pclk_scan_input ? "pclk" : "clk"}]
            if {![dict exists $references $clock]} {
                dict set references $clock [at_mean_arrival $clock]
            }
            set_input_delay {*}[dict get $references $clock] -min [expr {-$extra}] $port
        }
    }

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

# Repairs that the layout tool offers beyond OpenROAD's commands: the hook that the make include names
# replaces these two procedures. Without it, hold is repaired with OpenROAD's options, and a stage that
# needs the repair on extracted wires stops.
proc hold_repair_options {} {
    return {}
}
proc repair_routed {} {
    error "no repair on extracted wires: the layout tool's repair hook (REPAIR_HOOK) is not set"
}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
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

# Port buffers. Every signal port that switches meets a buffer, never logic, so that the outside sees
# one known load or driver. buffer_ports gives them at placement, but setup repair may take a port's
# buffer out again as one of its moves, so the stages buffer bare ports again after their repairs.
# The routed top's repair takes out no buffer.
set port_buffer_cell BUFx3_ASAP7_75t_R

proc is_buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# Nets of the signal ports that meet logic directly: an input whose net reaches any cell that is not a
# buffer, an output driven by a cell that is not a buffer or a tie cell. Clock ports are left to the
# clock tree.
proc bare_port_nets {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$bterm getIoType] eq "INPUT"} {
                if {![is_buffer_master $master]} {
                    set logic 1
                }
            } elseif {[$iterm isOutputSignal] && ![is_buffer_master $master]
                      && ![regexp {^TIE} [$master getName]]} {
                set logic 1
            }
        }
        if {$logic} {
            lappend bare [$net getName]
        }
    }
    return $bare
}

# Put a buffer between each bare port and its logic; the caller legalizes
proc buffer_bare_ports {} {
    set bare [bare_port_nets]
    foreach net $bare {
        insert_buffer -net $net -buffer_cell $::port_buffer_cell -buffer_name port_buf -net_name port_net
    }
    puts "Port buffers: [llength $bare] bare ports buffered again[expr {[llength $bare] ? ": $bare" : ""}]"
    return [llength $bare]
}
