# Abstract views of a hardened level

source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set view $::env(VIEW)
file mkdir $build/views
read_db $build/final/$level.odb

# Write the LEF, with every used layer closed over the die, or one corner's timing model
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
    # Load one corner only, since a session with several gives every view the slow clock-to-output
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
    read_liberty $sram_lib
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty [regsub {_SS\.lib$} $lib "_$view.lib"]
    }

    # Read the constraints without their drivers, which would count the clock port's driver into every
    # arc, and with the tree built. scan_en stays free, so that the view has its arcs.
    set source [open $::env(SDC_FILE)]
    file mkdir $build/views_in
    set copy [open $build/views_in/${level}_views_$view.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
    set ::clock_tree_built 1
    read_sdc $build/views_in/${level}_views_$view.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_max_delay 10000 -from [get_ports scan_en]

    # Write the timing model on the extracted wires of the final layout
    read_spef $build/final/${level}_$view.spef
    write_timing_model -library_name ${level}_$view $build/views/${level}_$view.lib
}
