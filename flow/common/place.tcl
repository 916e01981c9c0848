source $::env(LEVEL_SETTINGS)
source [file join $flow_dir common report.tcl]
read_sdc $::env(SDC_FILE)
set_cells_and_layers

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own beside it.
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# SYNTHESIS BUFFERS
remove_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_stage 3_1_global_place
write_db $::env(OUTPUT_DB)

# CONSTRAINT CHECK
# An unconstrained endpoint or a clock problem stops the flow here, after the database is saved.
check_constraints [file join $::env(REPORT_DIR) 3_1_global_place_check_setup.txt]
