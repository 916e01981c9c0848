source $::env(LEVEL_SETTINGS)
source [file join $flow_dir common report.tcl]
read_sdc $::env(SDC_FILE)
if {$max_fanout ne ""} {
    set_max_fanout $max_fanout [current_design]
}
set_cells_and_layers
estimate_parasitics -placement

# ELECTRICAL REPAIR
if {$buffer_ports_at_placement} {
    buffer_ports -inputs -outputs
}

# The resizer leaves constant nets alone, so the functional case analysis on scan_en is lifted
# while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
repair_design {*}$wire_length_limit -verbose
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold is repaired once the clock tree is built: with ideal clocks it would only add buffers.
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage 3_place
if {$setup_endpoint_report} {
    report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
        -format end > [file join $::env(REPORT_DIR) 3_place_setup_endpoints.txt]
}
write_db $::env(OUTPUT_DB)
