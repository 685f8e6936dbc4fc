# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, then the SRAM and any hardened block, whose units differ
read_liberty [corner_libs SS]
read_liberty $sram_lib
foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $sram_lef

# Bar the cells outside the approved list
set banned {}
set file [open $::env(SYNTH_DONT_USE)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend banned [string trim $line]
    }
}
close $file

# DFFHQx4 has no scan twin, so every register must map to a DFFHQN that the scan swap can replace.
# Scan flip-flops come in only at that swap.
lappend banned DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
set_dont_use -quiet $banned

# Read the RTL
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Keep every register of the RTL under its own name, storing its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant output a tie cell of its own, which scan stitching replaces
set_tie_cells -per_port

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
