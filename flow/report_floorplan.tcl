# Floorplan report for the floorplan check

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/$level.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Quote a string for JSON
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# A box in microns as a JSON list
proc box {rect} {
    return "\[[join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.4f [expr {$value / $::dbu}]}] {, }]\]"
}

# Edge of the die that a box touches
proc side_of {rect} {
    set die [$::block getDieArea]
    if {[$rect yMin] <= [$die yMin]} { return bottom }
    if {[$rect yMax] >= [$die yMax]} { return top }
    if {[$rect xMin] <= [$die xMin]} { return left }
    if {[$rect xMax] >= [$die xMax]} { return right }
    return inside
}

# Layer and box of a port's first pin shape
proc pin_shape {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [list [[$shape getTechLayer] getName] $shape]
        }
    }
    return {}
}

# Clock port that a register traces back to, through clock gates and buffers
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set json {}

# Outline and areas
set die [$block getDieArea]
set core [$block getCoreArea]
lappend json "\"level\": [quoted $level]" "\"stage\": [quoted $stage]"
lappend json "\"die\": [box $die]" "\"core\": [box $core]"
set cell_area 0.0
set tap_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    }
    incr cells
}
lappend json "\"cell_area\": [format %.3f $cell_area]" "\"tap_area\": [format %.3f $tap_area]" "\"cells\": $cells" "\"taps\": $taps"

# Rows, whose pieces show where the halos cut them
set rows {}
foreach row [$block getRows] {
    lappend rows [box [$row getBBox]]
}
lappend json "\"rows\": \[[join $rows {, }]\]"

# Macros with their pin edge and what lies in their halo
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set edge none
    if {$count} {
        set dx [expr {($sum_x / $count - ([$bbox xMin] + [$bbox xMax]) / 2.0) / [$bbox getDX]}]
        set dy [expr {($sum_y / $count - ([$bbox yMin] + [$bbox yMax]) / 2.0) / [$bbox getDY]}]
        if {abs($dx) >= abs($dy)} {
            set edge [expr {$dx < 0 ? "west" : "east"}]
        } else {
            set edge [expr {$dy < 0 ? "south" : "north"}]
        }
    }
    set near 0
    set margin [expr {round($macro_halo * $dbu) - 1}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > [$bbox xMin] - $margin && [$obox xMin] < [$bbox xMax] + $margin
            && [$obox yMax] > [$bbox yMin] - $margin && [$obox yMin] < [$bbox yMax] + $margin} {
            incr near
        }
    }
    lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
        \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]],\
        \"box\": [box $bbox], \"pin_edge\": [quoted $edge], \"cells_in_halo\": $near}"
}
lappend json "\"macros\": \[[join $macros {, }]\]"

# Ports with their edge and layer
set pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set shape [pin_shape $bterm]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                dict set supply_layers [[$rect getTechLayer] getName] 1
            }
        }
        continue
    }
    if {$shape eq ""} {
        lappend pins "{\"name\": [quoted [$bterm getName]], \"placed\": false}"
        continue
    }
    lassign $shape layer rect
    lappend pins "{\"name\": [quoted [$bterm getName]], \"placed\": true, \"layer\": [quoted $layer],\
        \"side\": [quoted [side_of $rect]], \"box\": [box $rect]}"
}
lappend json "\"pins\": \[[join $pins {, }]\]"
lappend json "\"supply_pin_layers\": \[[join [lmap layer [dict keys $supply_layers] {quoted $layer}] {, }]\]"

# Highest layer of the supply grid
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
lappend json "\"supply_grid_layers\": \[[join [lmap layer [dict keys $grid_layers] {quoted $layer}] {, }]\]"

# Routing layers as the flow sets them
lappend json "\"signal_layers\": [quoted $signal_layers]" "\"clock_layers\": [quoted $clock_layers]"

# Trace each scan chain from its scan_in port, through buffers and inverters, to a scan_out port
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
lappend json "\"scan_flops\": $scan_flops"
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set through ""
    set end ""
    set fault ""
    while {$net ne "NULL" && $net ne "" && $fault eq ""} {
        set next ""
        set pending [list $net]
        set found {}
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach other [$current getBTerms] {
                if {[string match scan_out* [$other getName]]} {
                    lappend found [list port [$other getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [$inst getMaster]
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                    lappend found [list block $inst $pin]
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend pending [$term getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found] != 1} {
            set fault "[llength $found] scan successors after [llength $flops] flip-flops"
            break
        }
        lassign [lindex $found 0] kind what pin
        switch $kind {
            port {
                set end $what
                break
            }
            flop {
                lappend flops $what
                set net [[$what findITerm QN] getNet]
            }
            block {
                set through [$what getName]
                regsub {scan_in} $pin scan_out pin
                set net [[$what findITerm $pin] getNet]
            }
        }
    }
    set clocks {}
    foreach flop $flops {
        dict set clocks [clock_root $flop] 1
    }
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    lappend chains "{\"index\": $index, \"scan_out\": [quoted $end], \"length\": [llength $flops],\
        \"clocks\": \[[join [lmap clock [dict keys $clocks] {quoted $clock}] {, }]\], \"through_block\": [quoted $through],\
        \"first\": [quoted [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}]], \"last\": [quoted $last],\
        \"fault\": [quoted $fault]}"
}
lappend json "\"chains\": \[[join $chains {, }]\]"

# Write the report
file mkdir $build/reports
set file [open $build/reports/floorplan.json w]
puts $file "{\n  [join $json ",\n  "]\n}"
close $file
puts "Floorplan report: $build/reports/floorplan.json"
