# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Technology and cells
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t

# SRAM macro
set sram_master fakeram7_128x64
set sram_lef $lef_dir/fakeram7_128x64.lef
set sram_lib $lib_dir/fakeram7_128x64.lib

# Liberty of one corner (SS, TT or FF), LVT first because the first file sets the units
proc corner_libs {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Physical-only cells
set tap_cell TAPCELL_ASAP7_75t_L
# Fill of each threshold flavour, since a gap must be filled in the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cell layouts and the layer map of the GDS
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_tech $platform_dir/KLayout/asap7.lyt
