# SESSION
set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo flow common libraries.tcl]
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
define_corners fast
# The kit's clock gates time CLK to GCLK under a when condition only, and under shift's case
# analysis the gated clocks get no arrival (2,871 of the bank's 8,899 hold checks were left).
# Sign-off's copies of the flop libraries leave the condition out, and are read in their place.
foreach lib [concat $lib_files(fast) $macro_libs $::env(LEVEL_LIBS)] {
    set copy [file join $::env(SIGNOFF_LIBERTY) [file tail $lib]]
    read_liberty -corner fast [expr {[file exists $copy] ? $copy : $lib}]
}
read_db $::env(INPUT_DB)
source [file join $repo flow common rc.tcl]

# PARASITICS
# The SPEF is read ahead of the constraints, in sign-off's order.
if {$::env(PARASITICS) ni {placement global_routing}} {
    read_spef -corner fast $::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # A database without guides would leave the estimate nothing to read, so it is refused
        # here rather than timed from placement.
        if {![grt::have_routes]} {
            error "[file tail $::env(INPUT_DB)] keeps no global route"
        }
        estimate_parasitics -global_routing
    }
}

# HOLD PATHS
report_checks -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
    -format json > [file join $::env(OUTPUT_DIR) paths.json]

# HOLD BUFFER FANOUT
# The fanout follows the timing arcs, so it stops at constants of the mode's case analysis.
set output [open [file join $::env(OUTPUT_DIR) hold_fanout.tsv] w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
    puts $output [join [concat $name [[$inst getMaster] getName] [lmap pin $ends {get_full_name $pin}]] \t]
}
close $output
puts "HOLD_ERROR_DONE"
