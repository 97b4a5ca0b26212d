# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Corner names of the flow and their Liberty tags; the typical corner is
# loaded only to write timing views
set corners {slow fast}
set corner_tags {slow SS typical TT fast FF}

# Standard cell Liberty of one corner and one threshold flavour (L or SL)
proc cell_libs {corner flavour} {
    global lib_dir corner_tags
    set tag [dict get $corner_tags $corner]
    return [list \
        $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib]
}

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin and the
# fractional sizes crowd the pins. Synthesis also leaves scan flops and
# clock gates alone, since the flow places them itself.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*
}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# The reset hold registers are the only registers with an asynchronous
# clear. The kit's only such flop has no scan twin, so they stay out of the
# chains, and synthesis frees the cell for them alone.
set reset_hold_cell DFFASRHQNx1_ASAP7_75t_L
set reset_hold_registers {memory_hold_n* core_held_n*}

set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
