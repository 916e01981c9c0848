source $::env(OPEN_SCRIPT)
source [file join $flow_dir common report.tcl]
set_thread_count $::env(THREADS)
if {[info exists ::env(CLOCK_REPORTS)]} {
    source $::env(CLOCK_REPORTS)
}
source [file join $flow_dir common eco_report.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)

# FULL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose -congestion_report_file [file join $::env(REPORT_DIR) 5_2_eco_congestion.rpt]
detailed_route -output_drc [file join $::env(REPORT_DIR) 5_2_eco_drc.rpt] -verbose 1
if {[drt::detailed_route_num_drvs] != 0} {
    puts "ECO_ROUTE full route: [drt::detailed_route_num_drvs] violations"
    error "the detailed router did not finish"
}
puts "ECO_ROUTE full route in a new session"

finish_eco
