# EXTRACTED TIMING
# The platform's rules have one extraction corner, read into both timing corners. The SDC's port
# loads are timed wrongly until the SPEF is read once more after them.
proc read_extracted {stage} {
    global platform_dir
    file mkdir $::env(REPORT_DIR)
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set spef [file join $::env(REPORT_DIR) $stage.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# MODES
# read_sdc lays one mode's constraints over the other's. They come out as a fresh read gives them,
# but the timer's running worst slack and TNS keep an old slack for every endpoint that the new
# mode leaves without a check: the shift report read -3,851 ps of setup where a fresh read of the
# same database reads +6,391 ps. Every arrival is therefore computed again after a switch.
proc read_mode {sdc} {
    read_sdc $sdc
    sta::arrivals_invalid
}


# ROUTED DATABASE AND REPORTS
# The database is written ahead of extraction, which drops the router's patches.
proc finish_eco {} {
    puts "ROUTER_VIOLATIONS [drt::detailed_route_num_drvs]"
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
    write_db $::env(OUTPUT_DB)

    read_extracted 5_2_eco
    report_stage 5_2_eco
    if {[info commands report_clock_figures] ne ""} {
        report_clock_figures 5_2_eco
    }
    read_mode $::env(SHIFT_SDC_FILE)
    report_stage 5_2_eco_shift
}
