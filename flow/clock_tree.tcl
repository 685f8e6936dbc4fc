# Clock tree

source $::env(FLOW_DIR)/common.tcl
set timing_corners {SS FF}
load_stage 6_place
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Estimate the tree's wires on its own layers
set_wire_rc -clock -layers $clock_rc_layers

# Take the SRAM clock pins off the clock while the tree is built. The builder would give them a tree
# of their own, balanced to the macros' insertion delay, and far from the registers that feed them.
set sram_pins {}
foreach inst [instances_of $sram_master] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
        lappend sram_pins $inst
        $pin disconnect
    }
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins held off the tree"

# Where the level asks for it, move each clock gate to the middle of the registers that it clocks,
# so that its gated tree starts among them. The placer puts a gate by its enable logic: one gate of
# the top stood 117 um east of its stage's registers, and the tree's first wire after it made those
# registers the latest of the block (top-route-5).
if {$clock_gate_centroid} {
    set moved {}
    foreach inst [$block getInsts] {
        set gated [$inst findITerm GCLK]
        if {![string match ICG* [[$inst getMaster] getName]] || [$gated getNet] eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[$gated getNet] getITerms] {
            if {[[$iterm getInst] getName] eq [$inst getName]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            lappend moved [$inst getName]
        }
    }
    detailed_placement
    check_placement -verbose
    puts "Clock tree: [llength $moved] clock gates moved to the middle of their registers"
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Whether a clock net reaches the clock port through tree buffers alone, with no clock gate
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Whether a leaf buffer clocks registers itself: no pin on its output is a clock gate's or a tree
# buffer's
proc clocks_registers {leaf} {
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $leaf} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
            return 0
        }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

# Give each SRAM clock pin a buffer of its own beside the pin, fed from the net at the input of the
# nearest ungated leaf buffer that clocks registers and whose input the clock reaches within
# $sram_feed_window ps of the median of all such leaf buffers, so that the macro is clocked with the
# registers. The nearest leaf buffer alone may stand early in the tree, ahead of a clock gate's branch,
# or late, behind another leaf buffer. A plain connection to a leaf net puts 25 fF at the end of a
# long wire. The clock's arrivals are estimated from the placement.
set sram_feed_window 10
if {[llength $sram_pins]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set feed_arrivals {}
foreach inst [expr {[llength $sram_pins] ? [$block getInsts] : {}}] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name] && [ungated [[$inst findITerm A] getNet]] && [clocks_registers $inst]} {
        set arrival [get_property [get_pins $name/A] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set feed_arrivals $name $arrival
        }
    }
}
if {![dict size $feed_arrivals] && [llength $sram_pins]} {
    error "no timed leaf buffer that clocks registers"
}
if {[dict size $feed_arrivals]} {
    set sorted [lsort -real [dict values $feed_arrivals]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts [format "Clock tree: %d leaf buffers clock registers, input arrival %.1f to %.1f ps, median %.1f ps" \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median]
}
foreach inst $sram_pins {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    dict for {name arrival} $feed_arrivals {
        if {abs($arrival - $median) > $sram_feed_window} {
            continue
        }
        set leaf [$block findInst $name]
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
            set feed_arrival $arrival
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer for [$inst getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    set name [regsub -all {\.} [$inst getName] _]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
    set x [expr {$side < 0 ? [$box xMin] - round(($macro_halo + 1) * $dbu) : [$box xMax] + round(($macro_halo + 0.5) * $dbu)}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s from %s, %.1f um away, reached at %.1f ps" [$inst getName] [$buffer getName] \
        [$feed getName] [expr {$best / double($dbu)}] $feed_arrival]
}
detailed_placement

# Route the trunk on its own layers under a rule of double width and spacing. The trunk is the chain
# of tree buffers from the port up to the first branch, and the given number of levels beyond it.
if {$clock_trunk_layers ne ""} {
    create_ndr -name clock_trunk -width *2 -spacing *2
    set nets [list [[$block findBTerm $clock_trunk_port] getNet]]
    set levels_left $clock_trunk_levels
    while {[llength $nets] && $levels_left >= 0} {
        set next {}
        foreach net $nets {
            assign_ndr -ndr clock_trunk -net [$net getName]
            set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        puts "Clock tree: trunk nets [lmap net $nets {$net getName}]"
        if {[llength $nets] > 1 || [llength $next] > 1} {
            incr levels_left -1
        }
        set nets $next
    }
}

# Read the constraints again with the tree built, so that port budgets count from the mean clock
# arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $clock_rc_layers
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_design_area > $reports/cts_area.rpt

# Repair setup, then hold at both corners, and legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
buffer_bare_ports
detailed_placement
check_placement -verbose
global_connect

# Time the tree and the repaired paths at each corner
estimate_parasitics -placement
report_design_area >> $reports/cts_area.rpt
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_tns -digits 1 > $reports/cts_summary.rpt
report_wns -digits 1 >> $reports/cts_summary.rpt
report_worst_slack -max -digits 1 >> $reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/cts_summary.rpt
report_clock_skew -digits 1 >> $reports/cts_summary.rpt

save_stage 7_cts
