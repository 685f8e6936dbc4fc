# laypnr repairs beyond OpenROAD's commands

# The layout stages source this hook where the make include names it. It gives the procedures that
# flow/common.tcl leaves to the tool, from the level's settings.

# Options of the hold repair. Where a level asks that hold be repaired only where it is missed,
# laypnr's repair_timing takes -hold_missed_only: its default also pads ends that meet hold narrowly
# and aims past the margin.
proc hold_repair_options {} {
    if {$::hold_repair_missed_only} {
        return {-hold_missed_only}
    }
    return {}
}

# Repair setup and hold on the extracted wires of the routed design, and route the changed nets
# again, with laypnr's repair_routed_timing. Where the level bars buffer removal, setup repair
# takes out no buffer there (-skip_buffer_removal), and hold repair keeps to the options above.
# Where the level asks for exact extraction, every net is priced exactly (-exact) instead of the
# selective default.
proc repair_routed {} {
    set extract_args [list -ext_model_file $::rcx_rules]
    if {[info exists ::routed_exact_extraction] && $::routed_exact_extraction} {
        lappend extract_args -exact
    }
    set options [list -hold_margin $::hold_margin -extract_args $extract_args]
    if {!$::routed_buffer_removal} {
        lappend options -repair_args {-skip_buffer_removal}
    }
    if {$::hold_repair_missed_only} {
        lappend options -hold_args {-hold_missed_only}
    }
    repair_routed_timing {*}$options
}
