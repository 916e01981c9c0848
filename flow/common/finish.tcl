source $::env(OPEN_SCRIPT)
source [file join $flow_dir common report.tcl]
set_thread_count $::env(THREADS)
if {[info exists ::env(CLOCK_REPORTS)]} {
    source $::env(CLOCK_REPORTS)
}

if {[info exists ::env(POLISH_SPEF)]} {
    source [file join $flow_dir common polish.tcl]
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_VERILOG)

# FINAL TIMING
# The platform's rules have one extraction corner, read into both timing corners. The SDC's port
# loads are timed wrongly until the SPEF is read once more after them.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# CLOCK FIGURES
# The top counts each bank as its pin arrival plus the latency in the bank's view.
if {[info commands report_clock_figures] ne ""} {
    report_clock_figures 6_final
} else {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    foreach corner {slow fast} {
        puts "INSERTION $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
    }
}
report_stage 6_final
