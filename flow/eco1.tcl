# Functional ECO on the released top

source $::env(FLOW_DIR)/common.tcl
set timing_corners {SS FF}
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set reports $build/reports
file mkdir $reports

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Centre of a net's pins other than those of the given cell, or nothing
proc net_centre {net skip} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Destroy a net's wires so that the router draws it again
proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc write_names {path names} {
    set file [open $path w]
    foreach name $names {
        puts $file $name
    }
    close $file
}

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

switch $step {
edit {
    read_db $::env(ECO_START)
    read_timing_libraries
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Record the start: every cell's place, to count the moved ones at the end
    remove_fillers
    set file [open $build/eco1_start_cells.txt w]
    set locked {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $file [list [$inst getName] $x $y]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    close $file
    puts "ECO: [llength $locked] placed cells locked"

    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental

    # Read the edit list
    set adds {}
    set connects {}
    set clocks {}
    set removes {}
    foreach line [read_names $::env(ECO_EDITS)] {
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            add { lappend adds [lrange $words 1 2] }
            connect { lappend connects [lrange $words 1 3] }
            clock { lappend clocks [lrange $words 1 3] }
            remove { lappend removes [lindex $words 1] }
        }
    }
    puts "ECO: [llength $adds] cells to add, [llength $connects] pins to connect, [llength $clocks] clock pins, [llength $removes] cells to remove"

    # Add the new cells, named as the registers around them
    set added {}
    foreach item $adds {
        lassign $item name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "ECO: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "ECO: cannot create $name"
        }
        lappend added $inst
    }

    # Connect their pins and rewire the changed sinks
    set touched {}
    foreach item $connects {
        lassign $item name pin net_name
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "ECO: no cell $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $name has no pin $pin"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set touched [$old getName] $old
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }

    # Remove the cells left without loads
    foreach name $removes {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "ECO: no cell $name to remove"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched $name
            odb::dbNet_destroy $net
        }
    }

    # Start each new cell at the centre of what it connects to; twice, for cells that only meet new ones
    set core [$block getCoreArea]
    foreach pass {1 2} {
        foreach inst $added {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set centre [net_centre $net $inst]
                if {$centre ne ""} {
                    lappend xs [lindex $centre 0]
                    lappend ys [lindex $centre 1]
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
                [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    detailed_placement

    # Clock each new register from the nearest leaf net of its domain's tree
    foreach item $clocks {
        lassign $item name pin domain
        set inst [find_inst $name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e18
        foreach net [$block getNets] {
            if {![string match "clknet_leaf_*_$domain" [$net getName]]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no leaf net of $domain for $name"
        }
        [$inst findITerm $pin] connect $best
        dict set touched [$best getName] $best
        puts [format "ECO: %s clocked from %s, %.1f um from its nearest sink" $name [$best getName] [expr {$best_distance / 1000.0}]]
    }

    set fanout_buffer BUFx4_ASAP7_75t_R

    # Split the new nets over the fanout limit into groups of nearby loads, each behind a buffer.
    # The design repair is not run, because on the routed top it would act on nets far from the patch.
    set buffers 0
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[$net getSigType] ne "SIGNAL" || ![string match eco1_* $name]} {
            continue
        }
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            lappend loads [list $x $y $pin]
        }
        if {[llength $loads] <= $max_fanout} {
            continue
        }
        set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -real -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set pins {}
            foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
                lappend pins [lindex $load 2]
            }
            insert_buffer -load_pins $pins -buffer_cell $fanout_buffer -buffer_name eco1_fanout -net_name eco1_fanout_net
            incr buffers
        }
        puts "ECO: $name split over $groups buffers ([llength $loads] loads)"
    }

    # Put a buffer next to the driver of each released net whose new loads lie far from it, so that
    # the released loads, such as the clk reset tree's, see one short branch more and not a long
    # wire to the patch
    set isolate_distance [expr {10 * [$block getDbUnitsPerMicron]}]
    set far {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] ||
                    [string match eco1_* [$net getName]]} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [$driver getPlacementStatus] ne "LOCKED"} {
                continue
            }
            lassign [$driver getLocation] dx dy
            lassign [$inst getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $isolate_distance} {
                dict lappend far [$net getName] [list $iterm $driver]
            }
        }
    }
    foreach name [dict keys $far] {
        set pins {}
        foreach item [dict get $far $name] {
            lassign $item iterm driver
            lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
        }
        set before [get_cells -quiet eco1_isolate*]
        insert_buffer -load_pins $pins -buffer_cell $fanout_buffer -buffer_name eco1_isolate \
            -net_name eco1_isolate_net
        foreach cell [get_cells -quiet eco1_isolate*] {
            if {[lsearch -exact $before $cell] < 0} {
                set inst [$block findInst [get_full_name $cell]]
                $inst setLocation {*}[$driver getLocation]
                $inst setPlacementStatus PLACED
            }
        }
        puts "ECO: [llength $pins] new loads of $name behind a buffer at its driver [$driver getName]"
    }
    detailed_placement

    check_placement -verbose

    # Route the changed nets globally, and take their old wires off
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend added $inst
        }
    }
    foreach inst [lsort -unique $added] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [dict keys $touched] {
        unroute [dict get $touched $name]
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    write_names $build/eco1_nets.txt [dict keys $touched]
    puts "ECO: [dict size $touched] nets to route again"

    save_stage eco1_edit
}
droute {
    set eco_release_margin 0.2
    load_stage eco1_edit
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]

    # Hold every net that the patch did not touch. Its wires become special wires, which the router
    # keeps as they are, where it moves regular ones to make room, dont_touch or not (3,189 such nets
    # in eco1-1). Nets without wires are held bare.
    set touched {}
    foreach name [read_names $build/eco1_nets.txt] {
        dict set touched $name 1
    }

    # Release the held nets that an earlier round left in a violation, so that the router may move
    # them too
    set released {}
    if {[file exists $build/eco1_release.txt]} {
        foreach name [read_names $build/eco1_release.txt] {
            if {$name ne ""} {
                dict set released $name 1
            }
        }
    }
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $touched $name] || [dict exists $released $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held $net
    }
    puts "ECO: [llength $held] nets held, [dict size $touched] to route, [dict size $released] released"

    detailed_route -output_drc $reports/eco1_drc.rpt \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations \
        -verbose 1

    # Release, for the next round, the held nets that are left in a violation
    set heldnames {}
    foreach net $held {
        dict set heldnames [$net getName] 1
    }
    set next $released
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($eco_release_margin * $dbu)}]
    set bin [expr {5 * $dbu}]
    set areas {}
    set file [open $reports/eco1_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name] && [dict exists $heldnames $name]} {
                    dict set next $name 1
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
            for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
                for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
                    dict lappend areas "$i,$j" $box
                }
            }
        }
    }
    close $file

    # Release too the held nets with a wire next to a violation, since the violations left among
    # the routed nets alone come from the room that held wires leave them
    foreach net $held {
        if {[dict exists $next [$net getName]]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set key "[expr {[$sbox xMin] / $bin}],[expr {[$sbox yMin] / $bin}]"
                if {![dict exists $areas $key]} {
                    continue
                }
                foreach box [dict get $areas $key] {
                    if {[$sbox xMax] >= [lindex $box 0] && [$sbox xMin] <= [lindex $box 2] &&
                            [$sbox yMax] >= [lindex $box 1] && [$sbox yMin] <= [lindex $box 3]} {
                        dict set next [$net getName] 1
                        break
                    }
                }
                if {[dict exists $next [$net getName]]} {
                    break
                }
            }
            if {[dict exists $next [$net getName]]} {
                break
            }
        }
    }
    write_names $build/eco1_release_next.txt [lsort [dict keys $next]]
    puts "ECO: [expr {[dict size $next] - [dict size $released]}] held nets left in a violation"

    # Release the held nets bare, so that only the patch's nets carry wires in this DEF. Their own
    # wires come back from the edit step's DEF.
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
    set routed 0
    foreach name [concat [dict keys $touched] [dict keys $released]] {
        set net [find_net $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    write_names $build/eco1_routed_count.txt [list $routed]
    write_def $build/eco1_held.def
    puts "ECO: $routed nets routed"
}
join {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
    read_def $build/eco1_routed.def

    # Set the supply connections again, which a DEF does not carry
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    read_timing_libraries
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
    save_stage eco1_droute
}
repair {
    load_stage eco1_droute
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]

    # Time the routed patch, and repair only where it misses. The released paths met both at this
    # extraction, so a miss can only come from the patch.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/eco1_droute.spef
    set missed 0
    foreach corner $timing_corners {
        read_spef -corner $corner $build/eco1_droute.spef
        report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/eco1_droute_setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/eco1_droute_hold_$corner.rpt
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        puts [format "ECO: routed patch at %s, worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
        if {$setup < 0 || $hold < 0} {
            set missed 1
        }
    }
    if {$missed} {
        repair_routed
    } else {
        puts "ECO: setup and hold met at every corner, no repair"
    }

    # Count the router's rule violations
    set violations 0
    set file [open $reports/eco1_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
    puts "ECO: $violations routing violations in eco1_drc.rpt"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Count the cells added, removed and moved against the start
    set start {}
    foreach line [read_names $build/eco1_start_cells.txt] {
        dict set start [lindex $line 0] [lrange $line 1 2]
    }
    set added {}
    set moved {}
    set present {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $fill_cells $master] >= 0} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $start $name]} {
            lappend added "$name $master"
        } elseif {[$inst getLocation] ne [dict get $start $name]} {
            lappend moved $name
        }
    }
    set removed {}
    foreach name [dict keys $start] {
        if {![dict exists $present $name]} {
            lappend removed $name
        }
    }
    set file [open $reports/eco1_cells.rpt w]
    puts $file "cells added [llength $added], removed [llength $removed], moved [llength $moved]"
    foreach line $added {
        puts $file "added $line"
    }
    foreach name $removed {
        puts $file "removed $name"
    }
    foreach name $moved {
        puts $file "moved $name"
    }
    close $file
    puts "ECO: cells added [llength $added], removed [llength $removed], moved [llength $moved]"

    # Extract and time each corner, as the stage's closing checks read them
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/9_eco.spef
    foreach corner $timing_corners {
        read_spef -corner $corner $build/9_eco.spef
    }
    foreach corner $timing_corners {
        report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/eco1_setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/eco1_hold_$corner.rpt
        puts [format "ECO: final patch at %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    save_stage 9_eco
}
default {
    error "ECO: unknown step $step"
}
}
