source $::env(LEVEL_SETTINGS)
source [file join $flow_dir common report.tcl]
if {$tree_threads ne ""} {
    set_thread_count $tree_threads
}
read_sdc $::env(SDC_FILE)
set_cells_and_layers
estimate_parasitics -placement
set block [ord::get_db_block]

source [file join $flow_dir common clock_balance.tcl]

# MACRO CLOCK PINS
detach_macro_clocks

# CLOCK TREE
# A level with a distribution of its own lays it out in build_clock_tree. Otherwise the tree
# builder builds the whole tree. No tree gets a non-default rule, since timing repair after it
# stops on one (ODB-0445).
if {[llength [info procs build_clock_tree]]} {
    build_clock_tree
} else {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        {*}$tree_options -apply_ndr none
    shape_clock_tree

    # TREE BALANCE
    balance_clock_tree [[$block findBTerm clk] getNet] [flop_mean clk] 25 60 clkbuf_balance

    complete_clock_tree
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_figures 4_1_tree
report_stage 4_1_tree
write_db [file join [file dirname $::env(OUTPUT_DB)] 4_1_tree.odb]

# SCAN CHAINS ON THE TREE
# The chains are stitched by placement before there is a tree, so most of their steps cross
# between clock gates whose branches arrive tens of ps apart. They are put in order of clock
# arrival here, leaf by leaf, with the same flops and the same first and last flop.
set tree_db [file join [file dirname $::env(OUTPUT_DB)] 4_1_tree.odb]
set latency_file [file join $::env(REPORT_DIR) 4_1_tree_latencies.txt]
set order_file [file join $::env(REPORT_DIR) 4_1_tree_chain_order.txt]
set unused_file [file join $::env(REPORT_DIR) 4_1_tree_chain_unused.txt]
set handle [open $latency_file w]
foreach pin [concat [all_registers -clock_pins] [get_pins clkbuf*/Y] [get_pins */GCLK]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts $handle [join [list [$inst getName] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]] "\t"]
}
close $handle
set restitch_files [list TREE_DB=$tree_db LATENCIES=$latency_file CHAIN_ORDER=$order_file]
if {$remove_unused_scan_buffers} {
    lappend restitch_files UNUSED_BUFFERS=$unused_file
}
exec env {*}$restitch_files REPORT=[file join $::env(REPORT_DIR) 4_1_tree_chains.txt] \
    openroad -python -exit [file join $flow_dir common restitch.py] >@ stdout 2>@ stderr
set handle [open $order_file]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name net
    set iterm [[$block findInst $name] findITerm SI]
    $iterm disconnect
    $iterm connect [$block findNet $net]
}
close $handle
if {$remove_unused_scan_buffers} {
    set handle [open $unused_file]
    while {[gets $handle name] >= 0} {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            error "scan buffer $name still has loads"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    close $handle
}
estimate_parasitics -placement

repair_after_restitch
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The repair can reach its buffer limit (RSZ-0060) on the hold misses of late branches. The
# stage then goes on with the endpoints reported, and the repair at global route takes the rest.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -max_buffer_percent $tree_buffer_percent -verbose
if {[catch {repair_hold func $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
        -max_buffer_percent $tree_buffer_percent -verbose} message]} {
    puts "REPAIR STOPPED $message"
}
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_figures 4_cts
report_stage 4_cts
write_db $::env(OUTPUT_DB)
