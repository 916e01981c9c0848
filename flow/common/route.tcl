source $::env(OPEN_SCRIPT)
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc [file join $::env(REPORT_DIR) 5_route_drc.rpt] \
    -drc_report_iter_step 5 -verbose 1

# CHECKS
check_antennas -report_file [file join $::env(REPORT_DIR) 5_route_antennas.txt]
puts "ROUTER_VIOLATIONS [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    error "unrouted nets remain"
}

write_db $::env(OUTPUT_DB)
