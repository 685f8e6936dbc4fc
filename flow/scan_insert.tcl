# Scan flip-flop insertion

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizers by their two registers, meta and the output stage, under one instance.
# Their flip-flops stay plain, so that no chain passes through a synchronizer.
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.(meta|q|rst_n_sync)(\$.*)?$} [$inst getName] -> path register]} {
        dict lappend stages $path [$inst getName]
    }
}
set synchronizers {}
dict for {path names} $stages {
    if {[llength $names] == 2 && [lsearch -regexp $names {\.meta(\$.*)?$}] >= 0} {
        lappend synchronizers {*}$names
    }
}
puts "Scan insertion: [expr {[llength $synchronizers] / 2}] synchronizers keep plain flip-flops"

# Get the scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Replace each DFFHQN by the SDFH of the same drive and threshold, under the same name.
# SDFH stores D when SE is low and has only QN, as DFFHQN does.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {$name in $synchronizers} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# Count what is left
set plain [llength [instances_of DFF*]]
puts "Scan insertion: $swapped flip-flops swapped, $kept kept in synchronizers, $plain plain flip-flops left"
if {$plain != $kept + [llength [instances_of DFFASRHQN*]]} {
    error "flip-flops of an unexpected kind are left without scan"
}

save_stage 2_scan_insert
