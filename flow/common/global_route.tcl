source $::env(LEVEL_SETTINGS)
source [file join $flow_dir common report.tcl]
if {$tree_threads ne ""} {
    set_thread_count $tree_threads
}
set_up_global_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$max_fanout ne ""} {
    set_max_fanout $max_fanout [current_design]
}

# PORT BUFFERS
if {[info procs buffer_register_inputs] ne ""} {
    buffer_register_inputs
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set congestion_report [file join $::env(REPORT_DIR) 5_1_grt_congestion.rpt]
if {$pin_access_before_route} {
    pin_access
}
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# REPAIR ON GLOBAL ROUTES
if {$padding_at_route_repair} {
    set_placement_padding -global -left 1 -right 1
}
# The scan_en tree is a constant net under the functional case analysis, which the resizer
# skips. Left to the placement repair, a BUFx2 with 40 SE loads read 438 ps at the slow corner
# once routed, so the case analysis is lifted here too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin {*}$wire_length_limit -verbose
set_case_analysis 0 [get_ports scan_en]
# The repair can reach its buffer limit (RSZ-0060) on the hold misses of late branches. The
# stage then goes on, and the next one repairs what is left.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -max_buffer_percent $route_buffer_percent -verbose
if {[catch {repair_hold func $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
        -max_buffer_percent $route_buffer_percent -verbose} message]} {
    puts "REPAIR STOPPED $message"
}
if {[info procs repair_shift_hold] ne ""} {
    repair_shift_hold
}
# The incremental route reroutes only the nets that the repair changed. On the top of
# release_7 it stopped on two gcells one track over on M4 beside the north port pins, and a full
# route left one. Where it stops, every net is routed again with the adjustment that the router
# proposes (GRT-0704), 0.22 in place of 0.25, and that route must end without overflow. Routes
# that end with overflow allowed give the estimate nothing to read (EST-0005).
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
    puts "INCREMENTAL_ROUTE_STOPPED $message"
    set_global_routing_layer_adjustment $signal_layers 0.22
    global_route -congestion_report_file $congestion_report -verbose
}

# ACCESS POINTS
# The incremental route gives the moved cells new pin-access classes in an order that changes
# from run to run, which changes the database but not the points. The catalog is cleared and
# built again by a full pin access, to keep the stage's database repeatable.
if {$pin_access_before_route} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
    pin_access
}
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing while that holds.
repair_antennas -iterations 5
check_antennas

# The stage's report only. After the second route above, the estimate from global routes was not
# tried before the release build, so the report falls back to placement if it is refused.
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "ESTIMATE_FROM_PLACEMENT $message"
    estimate_parasitics -placement
}
report_clock_figures 5_1_grt
report_stage 5_1_grt
write_db $::env(OUTPUT_DB)
