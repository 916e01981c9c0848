set_units -time ps -capacitance fF

# CLOCKS
# Both clocks come edge-aligned from the chip's clock unit, so paths between them are timed
# as synchronous and need no exception.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry twice the cell derate: 10% on their delays, and
# 10% on their setup and hold checks, which -cell_delay does not reach. The hold check is raised
# by an early factor above 1, so both checks read 55 ps for the views' 50 ps.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# MODE
# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# PORTS IN SHIFT
set lite_inputs [get_ports {lite_a* lite_w* lite_b* lite_r*} -filter "direction == input"]
set lite_outputs [get_ports lite_* -filter "direction == output"]
set core_inputs [get_ports {in_* out_* log_* rst_n scan_*} -filter "direction == input"]
set core_outputs [get_ports {in_* out_* log_* scan_*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$lite -max 3000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 3000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
