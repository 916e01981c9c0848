source $::env(OPEN_SCRIPT)
source [file join $flow_dir common report.tcl]
set_thread_count $::env(THREADS)
if {[info exists ::env(CLOCK_REPORTS)]} {
    source $::env(CLOCK_REPORTS)
}
source [file join $flow_dir common eco_common.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set pass $::env(ECO_ROUTE_PASS)
set drc_report [file join $::env(REPORT_DIR) 5_2_eco_drc.rpt]
file delete $drc_report
set router_log ""
set failed [catch {tee -variable router_log \
    [list detailed_route -output_drc $drc_report -verbose 1]} message]
if {$failed || [drt::detailed_route_num_drvs] != 0} {
    reroute_in_new_session $pass $failed $message $drc_report $router_log
}
puts "ECO_ROUTE pass $pass routed in a new session"

finish_eco
