# ============================================================================
# platform.tcl : ASAP7 views, cell lists and layers
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour is the one the flow takes for taps and fillers.
set vt_flavours {LVT RVT SLVT}
set vt_suffix   {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
proc liberty_files {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The memory has a single typical view, used at every corner.
set sram_master  fakeram7_256x32
set sram_liberty $lib_dir/$sram_master.lib
set sram_lef     $lef_dir/$sram_master.lef

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set port_buffer  BUFx2_ASAP7_75t_R

# The filler must match the threshold flavour of the cells beside it.
set fill_cells {}
foreach vt $vt_flavours {
    set suffix [dict get $vt_suffix $vt]
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}

# Fractional drive strengths crowd pin access, flops without a scan twin
# (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) cannot be chained, and scan
# flops enter only through the swap after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DFFASRHQNx1_ASAP7*
    SDFH*
    SDFL*
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# The twins keep QN alone, so the functional output stays inverted exactly as
# before the swap and each chain stage inverts the shifted bit.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_pins {data D scan_in SI scan_enable SE clock CLK output QN}
