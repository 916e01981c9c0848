set platform_dir $::env(FLOW_HOME)/platforms/asap7

# VT FLAVOURS
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is for the critical paths.
set vt_tags {L SL}
set vt_names {LVT SLVT}

# STANDARD CELLS BY CORNER
foreach {corner code} {slow SS fast FF typical TT} {
    set lib_files($corner) {}
    foreach vt $vt_names {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend lib_files($corner) {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]]
        }
        lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}

# MACROS
# The fakeram views are typical only and serve every corner, with a 10% derate in the SDC.
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
    lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
    lappend macro_lefs $platform_dir/lef/$macro.lef
}

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICES
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH at the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *ASRHQN*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# The kit's hold buffers fall under *xp*. Hold repair alone takes them: a HB4xp67 gives 32 to
# 37 ps at FF for 1.4 times a BUFx2's area, where a BUFx2 gives 14. At SS a loaded HB4xp67 takes
# over 80 ps, which the scan_in paths' setup slack cannot pay, so a second pass gives what is
# left BUFx2. The shift-mode passes see shift's 10 ns of setup only, and a HB4xp67 that one of
# them put on rst_n cost its functional paths 88 ps at SS, so they take BUFx2 alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc hold_pass {delay_cells margin args} {
    if {$delay_cells} {
        set cells [get_lib_cells $::hold_cells]
        unset_dont_use $cells
        set failed [catch {repair_timing -hold -hold_margin $margin {*}$args} message]
        set_dont_use $cells
        if {$failed} {
            return -code error $message
        }
    }
    repair_timing -hold -hold_margin $margin {*}$args
}

# A scan step's estimate errs least, so SCAN_HOLD_MARGIN may be lower than the stage's margin.
# The other endpoints are repaired first with the scan inputs held out by a false path of the
# session's own, which is taken off again before the scan steps' pass and never written out.
proc repair_hold {mode margin args} {
    set delay_cells [expr {$mode eq "func"}]
    set scan_margin $margin
    if {[info exists ::env(SCAN_HOLD_MARGIN)] && $::env(SCAN_HOLD_MARGIN) ne ""} {
        set scan_margin $::env(SCAN_HOLD_MARGIN)
    }
    if {$scan_margin < $margin} {
        set scan_inputs [get_pins */SI]
        set_false_path -hold -to $scan_inputs
        set failed [catch {hold_pass $delay_cells $margin {*}$args} message]
        unset_path_exceptions -hold -to $scan_inputs
        if {$failed} {
            return -code error $message
        }
    }
    hold_pass $delay_cells $scan_margin {*}$args
}
