# Placement ECO on the routed database
#
# Moves each cell that flow/eco_cells.tcl names for this level by the nearest free number of sites
# along its row (or by the step given with it), takes the wires off every net on its pins, and
# routes those nets again. Each net named there loses its wires and is routed again without a move.
# A cell or net is named there when a fault in the routed layout sits at one of its pins and another
# approach by the router clears it. Where a hold margin is named for the level, hold is repaired once
# more on the extracted wires. With nothing named, the stage saves the routed database unchanged.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
set timing_corners {SS FF}
set ::clock_tree_built 1
load_stage 8_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set names {}
if {[dict exists $eco_cells $level]} {
    set names [dict get $eco_cells $level]
}
set net_names {}
if {[dict exists $eco_nets $level]} {
    set net_names [dict get $eco_nets $level]
}

# Free sites of a row: a move may not overlap any other cell once the fillers are out
proc overlaps_any {inst x y} {
    set master [$inst getMaster]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}

proc row_of {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "ECO: no row starts at y = $y"
}

set log [open $reports/eco.rpt w]
if {[llength $names] > 0 || [llength $net_names] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: $level has no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $log "net $name routed again in place"
    }
    foreach entry $names {
        lassign $entry name step_asked
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: $level has no cell $name"
        }
        lassign [$inst getLocation] x y
        set row [row_of $x $y]
        set site [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        set moved 0
        set steps {1 -1 2 -2 3 -3 4 -4}
        if {$step_asked ne ""} {
            set steps [list $step_asked]
        }
        foreach step $steps {
            set nx [expr {$x + $step * $site}]
            if {$nx < [$row_box xMin] || $nx + $width > [$row_box xMax]} {
                continue
            }
            if {![overlaps_any $inst $nx $y]} {
                $inst setLocation $nx $y
                set moved $step
                break
            }
        }
        if {$moved == 0} {
            error "ECO: no free site for $name at steps $steps"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        puts $log "$name [[$inst getMaster] getName] moved by $moved sites from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]); nets routed again: [lmap net $nets {$net getName}]"
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations \
        -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts $log "no cell or net named for $level: the routed database is saved unchanged"
}

# Repair hold again on the extracted wires where the level asks for a wider margin
if {[dict exists $eco_hold_margin $level]} {
    remove_fillers
    set hold_margin [dict get $eco_hold_margin $level]

    # Route once with the level's layers first, since the repair's own routing keeps the last settings
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations \
        -verbose 1
    repair_routed
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts $log "hold repaired on the extracted wires to a margin of $hold_margin ps"
}
close $log

# Extract the wires and read them back at each corner, so that the stage's closing timing checks
# read the routed design
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/9_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/9_eco.spef
}
save_stage 9_eco
