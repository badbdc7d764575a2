# ----------------------------------------------------------------------------
# views.tcl : kit views, flavors and barred cells
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Threshold flavors
# ============================================================================

# Closure runs on LVT and SLVT. RVT is read for the port driver of the
# constraints and for the leakage recovery, and is barred until then.
set flavors        {LVT SLVT RVT}
set closure_tags   {L SL}

# ============================================================================
# LEF
# ============================================================================

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  {}
foreach flavor $flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavor]_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
# The derivative with register-file banks builds each bank from 64 x 64
# register files in place of the 64 x 256 SRAM.
if {[info exists ::env(FLOW_REGFILE_BANKS)] && $::env(FLOW_REGFILE_BANKS)} {
    set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
}
set macro_lefs    [lmap master $macro_masters { file join $platform_dir lef $master.lef }]

# ============================================================================
# Liberty
# ============================================================================

# Cell libraries of one corner (SS, TT or FF), then the macros, whose views
# exist at the typical corner only.
proc liberty_files {corner} {
    global platform_dir flavors macro_masters
    set files {}
    foreach flavor $flavors {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# ============================================================================
# Barred cells
# ============================================================================

# Fractional sizes crowd the pins. Scan flops come from the swap after the
# floorplan, and clock gates only from the RTL. DFFHQx4 has no scan twin,
# and no scan flop has an asynchronous reset or a falling edge.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*
    *_ASAP7_75t_R
}
