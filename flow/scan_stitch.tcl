# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 4_gplace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net of a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Net of a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Move an output port onto a net, and drop the tie cell and buffers that drove it alone
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

# Clock port that a register's clock pin traces back to, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    error "no clock port found for [$inst getName]"
}

# Group the scan flip-flops by clock
set domains {}
foreach inst [instances_of SDFH*] {
    dict lappend domains [clock_root $inst] $inst
}

# Own chains are the last scan ports; those before them belong to the blocks
set own_chains 0
dict for {clock chains} $scan_chains {
    incr own_chains [llength $chains]
}
set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set offset [expr {$port_count - $own_chains}]

# Stitch the blocks' chains to the scan ports
set blocks [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} continue
    list [$inst getName] $inst
}]]
set block_chains [expr {[llength $blocks] ? $offset / [llength $blocks] : 0}]
foreach entry $blocks {
    lassign $entry name inst
    if {![regexp {\[(\d+)\\?\]} $name -> index]} {
        error "no lane index in the instance name $name"
    }
    for {set chain 0} {$chain < $block_chains} {incr chain} {
        set port [expr {$index * $block_chains + $chain}]
        [$inst findITerm "scan_in\[$chain\]"] disconnect
        [$inst findITerm "scan_in\[$chain\]"] connect [port_net "scan_in\[$port\]"]
        drive_port "scan_out\[$port\]" [pin_net [$inst findITerm "scan_out\[$chain\]"] "${name}_scan_out_$chain"]
    }
}

# Cut each clock's flip-flops into stripes across the core, one a chain, and run each chain up
# the left half of its stripe and back down the right half, in rows of 2 um.
set record [open $build/scan_chains.txt w]
set row [expr {2 * $dbu}]
dict for {clock chains} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flip-flops on clock $clock"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]]
    set count [llength $flops]
    set size [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$size > $scan_max_length} {
        error "chains on $clock would hold $size flip-flops, over $scan_max_length"
    }
    foreach chain $chains {
        set stripe [lrange $flops 0 $size-1]
        set flops [lrange $flops $size end]
        set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
        set up {}
        set down {}
        foreach flop $stripe {
            lassign $flop inst x y
            set band [expr {$y / $row}]
            if {$x < $middle} {
                lappend up [list $inst [expr {$band % 2 ? -$x : $x}] $band]
            } else {
                lappend down [list $inst [expr {$band % 2 ? $x : -$x}] $band]
            }
        }
        set order [concat \
            [lsort -integer -index 2 [lsort -integer -index 1 $up]] \
            [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]]]

        # Link scan_in, each flip-flop's QN to the next one's SI, and the last QN to scan_out
        set port [expr {$offset + $chain}]
        set previous [port_net "scan_in\[$port\]"]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
        }
        drive_port "scan_out\[$port\]" $previous
        puts $record "chain $port $clock [llength $order]"
        puts "Scan stitching: chain $port on $clock holds [llength $order] flip-flops"
    }
}
close $record

# Re-order the free pins now that the chains reach them
if {$pin_side ne ""} {
    place_pins -hor_layers M4 -ver_layers $pin_layers
}

save_stage 5_scan_stitch
