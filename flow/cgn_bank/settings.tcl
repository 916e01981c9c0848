source [file join [file dirname [file normalize [info script]]] .. common open.tcl]

# SESSION
# Placement and its repair keep the session's six threads. The tree and global route run with eight.
set tree_threads 8
set signal_layers M2-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)

proc set_cells_and_layers {} {
    uplevel #0 {source [file join $flow_dir common rc.tcl]}
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
}

# PLACEMENT
set place_density 0.6

proc check_constraints {report} {
    if {[file size $report] > 0} {
        error "check_setup reports problems, see 3_1_global_place_check_setup.txt"
    }
}

# PLACEMENT REPAIR
# A buffer with 56 loads broke the slew limit at the fast corner after routing. A limit of 20
# strung BUFx2 fanout buffers five deep on init_active, 20 ps short of setup into the SRAMs.
set max_fanout 40
set buffer_ports_at_placement 0
set wire_length_limit {}
set setup_endpoint_report 0
# The placement repair and the tree stage mirror cells for wire length in a fixed order. The
# tool's command orders its nets by their addresses (see flow/common/mirror.tcl).
source [file join $flow_dir common mirror.tcl]
source [file join $flow_dir common clock_buffers.tcl]
proc mirror_cells {} {
    mirror_for_wirelength
}

# CLOCK TREE
# The tree builder clusters clock gates like macros, four to a buffer across 168 um, so they
# are clustered as tightly as registers.
set tree_options {-sink_clustering_enable -macro_clustering_max_diameter 50 \
    -macro_clustering_size 10 -balance_levels -repair_clock_nets}
set tree_buffer_percent 35
set remove_unused_scan_buffers 0

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and given a tree of their own below.
proc detach_macro_clocks {} {
    global sram_clock_pins
    set sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# A flop is ungated when its clock comes from the port through buffers and inverters only
# (behind_gate in flow/common/clock_buffers.tcl).
proc branch_offset {ungated_flops} {
    set sums {gated 0.0 ungated 0.0}
    set counts {gated 0 ungated 0}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match *DF* [get_property $cell ref_name]]} {
            continue
        }
        set name [[sta::sta_to_db_inst $cell] getName]
        set kind [expr {[dict exists $ungated_flops $name] ? "ungated" : "gated"}]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
        dict incr counts $kind
    }
    set gated [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}]
    set ungated [expr {[dict get $sums ungated] / max(1, [dict get $counts ungated])}]
    puts [format "branch means: gated %.1f ps (%d), ungated %.1f ps (%d)" \
        $gated [dict get $counts gated] $ungated [dict get $counts ungated]]
    return [expr {$gated - $ungated}]
}

proc shape_clock_tree {} {
    set block [ord::get_db_block]

    # DELAY BUFFERS
    # The tree builder puts the clock gates on a tree of their own and pads both that tree and the
    # register tree with delay buffers, which added about 80 ps to every register and left the
    # ungated ones 40 ps behind the gated. The chains are taken out again.
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # UNGATED BRANCH DELAY
    # Most flops sit behind clock gates, whose branches arrive later, while the port registers are
    # ungated and sign-off holds them to the tree's mean. Buffers go in ahead of the ungated
    # register tree until its flops meet the mean of the gated ones, averaged over both corners.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set port_net [[$block findBTerm clk] getNet]
    set register_root ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
            set register_root [$iterm getInst]
        }
    }
    if {$register_root eq ""} {
        error "no root buffer of the ungated register tree on clk"
    }
    set ungated_flops {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [string match *DF* [[$inst getMaster] getName]]
                && ![behind_gate [$clock_pin getNet]]} {
            dict set ungated_flops [$inst getName] 1
        }
    }

    set register_loads [get_pins [$register_root getName]/A]
    set shortfall [branch_offset $ungated_flops]
    set delay_buffers 0
    for {set round 0} {$round < 4 && $shortfall > 5} {incr round} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_loads \
            -buffer_name clkbuf_ungated_delay -net_name clkbuf_ungated_delay_net]
        set register_loads [get_pins [get_full_name $buffer]/A]
        estimate_parasitics -placement
        set measured [branch_offset $ungated_flops]
        set count [expr {max(0, int(round($measured / max(1.0, $shortfall - $measured))))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_loads \
                -buffer_name clkbuf_ungated_delay -net_name clkbuf_ungated_delay_net]
            set register_loads [get_pins [get_full_name $buffer]/A]
        }
        incr delay_buffers [expr {$count + 1}]
        estimate_parasitics -placement
        set shortfall [branch_offset $ungated_flops]
    }
    puts "ungated delay buffers $delay_buffers, [format %.1f $shortfall] ps behind the gated mean"
}

# SRAM CLOCK TREE
# Hung on nets of the register tree, the SRAM buffers pulled 190 um wires off leaf and root
# nets, which made those branches up to 40 ps late and spread the SRAMs over 80 ps. The
# SRAMs get a tree of their own from the clock port instead. The pins that face one channel
# share a buffer at their centre, fed by repeaters along the channel, and each group is
# delayed at the port until its SRAMs meet the flops' mean.
set sram_group_span {30 90}
set sram_repeater_pitch 90
# The first buffer of each trunk loads the port net, which every register shares, so it is
# the smaller BUFx12.
set sram_port_buffer BUFx12_ASAP7_75t_L
set sram_port_sizes {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set sram_trunk_buffer BUFx16f_ASAP7_75t_L
set sram_pin_buffer BUFx12_ASAP7_75t_L

# Beside the pin, outside the macro
proc sram_pin_spot {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    return [list [beside_pin $iterm] [expr {min($y, [$box yMax] - 2 * $micron)}]]
}

proc sram_group_latency {pins} {
    set sum 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc complete_clock_tree {} {
    global sram_clock_pins sram_group_span sram_repeater_pitch
    global sram_port_buffer sram_port_sizes sram_trunk_buffer sram_pin_buffer
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [flop_mean clk]
    puts "SRAM target latency [format %.1f $target] ps"

    # GROUPS
    lassign $sram_group_span span_x span_y
    set groups {}
    foreach iterm $sram_clock_pins {
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {abs($x - $seed_x) <= $span_x * $micron && abs($y - $seed_y) <= $span_y * $micron} {
                lset groups $index 2 [concat $members [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }

    # TRUNKS
    # Each trunk runs along the port's row first and then up the group's channel, with a
    # repeater at every pitch.
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set core [$block getCoreArea]
    set port_box [$port getBBox]
    set port_x [expr {min(max([$port_box xCenter], [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set port_y [expr {min(max([$port_box yCenter], [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
    set trunks {}
    foreach group $groups {
        set members [lindex $group 2]
        set xs {}
        set ys {}
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {[llength $members] == 1} {
            lassign [sram_pin_spot [lindex $members 0]] center_x center_y
        }
        set label clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [[[lindex $members 0] getInst] getName] _]

        set leg [expr {abs($center_x - $port_x)}]
        set length [expr {$leg + abs($center_y - $port_y)}]
        set steps [expr {max(1, int(ceil($length / double($sram_repeater_pitch * $micron))))}]
        set net $port_net
        set first ""
        for {set step 0} {$step < $steps} {incr step} {
            set along [expr {$length * $step / $steps}]
            if {$along <= $leg} {
                set x [expr {$port_x + ($center_x > $port_x ? 1 : -1) * $along}]
                set y $port_y
            } else {
                set x $center_x
                set y [expr {$port_y + ($center_y > $port_y ? 1 : -1) * ($along - $leg)}]
            }
            set master [expr {$step == 0 ? $sram_port_buffer : $sram_trunk_buffer}]
            set net [add_clock_buffer ${label}_$step $master $x $y $net]
            if {$first eq ""} {
                set first [$block findInst ${label}_$step]
            }
        }
        set net [add_clock_buffer ${label}_group $sram_trunk_buffer $center_x $center_y $net]
        if {[llength $members] == 1} {
            [lindex $members 0] connect $net
        } else {
            foreach iterm $members {
                lassign [sram_pin_spot $iterm] x y
                set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
                $iterm connect [add_clock_buffer $name $sram_pin_buffer $x $y $net]
            }
        }
        lappend trunks [list $label $first $members]
    }

    # GROUP DELAY
    # Delay buffers go in ahead of each trunk, beside the port, as long as the group's mean
    # stays no more than 5 ps after the flops' mean. One that goes past it is taken out again,
    # and the rest is made up by sizing the first trunk buffer down. The trunks load the port
    # net, so the target is taken again.
    estimate_parasitics -placement
    set target [flop_mean clk]
    puts "SRAM target latency with the trunks [format %.1f $target] ps"
    foreach trunk $trunks {
        lassign $trunk label first members
        estimate_parasitics -placement
        set shortfall [expr {$target - [sram_group_latency $members]}]
        puts [format "SRAM group %s: %+.1f ps from the target" $label [expr {-$shortfall}]]
        set input [$first findITerm A]
        set count 0
        while {$shortfall > 5 && $count < 12} {
            set location [$first getLocation]
            set output [add_clock_buffer ${label}_delay$count BUFx4_ASAP7_75t_L \
                [lindex $location 0] [lindex $location 1] [$input getNet]]
            set inst [$block findInst ${label}_delay$count]
            $input disconnect
            $input connect $output
            set input [$inst findITerm A]
            incr count
            estimate_parasitics -placement
            set next [expr {$target - [sram_group_latency $members]}]
            if {$shortfall - $next < 1} {
                set shortfall $next
                break
            }
            if {$next < -5} {
                set output [[$inst findITerm Y] getNet]
                set load [lindex [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]] 0]
                $load disconnect
                $load connect [$input getNet]
                $input disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr count -1
                break
            }
            set shortfall $next
        }

        # SIZING
        set best [$first getMaster]
        set best_error [expr {abs($shortfall)}]
        foreach master $sram_port_sizes {
            $first swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs($target - [sram_group_latency $members])}]
            if {$error < $best_error} {
                set best [$first getMaster]
                set best_error $error
            }
        }
        $first swapMaster $best
        puts [format "SRAM group %s: %d SRAMs, %d delay buffers, %s first, %.1f ps off" $label \
            [llength $members] $count [$best getName] $best_error]
    }

    estimate_parasitics -placement
    foreach iterm $sram_clock_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        puts "SRAM [get_full_name $pin] latency [format %.1f [get_property $pin arrival_max_rise]] ps"
    }
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, which also gives hold repair a net to work on
# that the port does not drive.
proc repair_after_restitch {} {
    buffer_ports -inputs -outputs
}

# The report of the tree before its repair has setup skew only.
proc report_clock_figures {stage} {
    report_clock_skew -setup -digits 1
    if {$stage ne "4_1_tree"} {
        report_clock_skew -hold -digits 1
    }
    foreach corner $::corners {
        puts "INSERTION $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
    }
}

# GLOBAL ROUTE
# Extraction reads slews above the global-route estimate on long nets, which left one pin 10 ps
# over the 320 ps limit with a 10% margin, so the repair keeps a margin of 20%.
set route_slew_margin 20
set route_buffer_percent 35
set pin_access_before_route 1
set padding_at_route_repair 1

proc set_up_global_route {} {
    uplevel #0 {source [file join $flow_dir common rc.tcl]}
    set_dont_use $::dont_use_cells
    estimate_parasitics -placement
}
