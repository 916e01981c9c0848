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
# The bank keeps the tool's mirroring. Its order follows the allocator's addresses (see
# flow/common/mirror.tcl), but the bank's builds of release_3, release_4 and release_5 gave the
# same Liberty views and abstract; a change here would rebuild the signed-off bank.
proc mirror_cells {} {
    optimize_mirroring
}

# CLOCK TREE
# The tree builder clusters clock gates like macros, four to a buffer across 168 um, so they
# are clustered as tightly as registers.
set tree_options {-sink_clustering_enable -macro_clustering_max_diameter 50 \
    -macro_clustering_size 10 -balance_levels -repair_clock_nets}
set tree_buffer_percent 35
set remove_unused_scan_buffers 0

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and joined to the register tree below.
proc detach_macro_clocks {} {
    global sram_clock_pins
    set sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

proc ungated_tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# The SRAM buffers already hung on a net don't count: with them, the release run's nets reached
# from one SRAM corner to the next, 180 um from their driver.
proc net_distance {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
        if {[string match clkbuf_sram_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
    }
    return $nearest
}

# A flop is ungated when its clock comes from the port through buffers and inverters only.
proc behind_gate {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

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

# SRAMS ON THE REGISTER TREE
# No ungated register leaf passes near the SRAMs' clock pins, which sit at their far corners.
# Each SRAM gets a buffer of its own beside the pin, fed from whichever net of the ungated
# register tree brings its latency closest to the flops' mean.
proc complete_clock_tree {} {
    global sram_clock_pins
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [mean_clock_arrival clk slow]
    puts "SRAM target latency [format %.1f $target] ps"

    set micron [$block getDbUnitsPerMicron]
    set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    foreach {iterm root} $sram_clock_pins {
        set inst [$iterm getInst]
        set name [$inst getName]
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
            set buffer_x [expr {[$box xMin] - 4 * $micron}]
        } else {
            set buffer_x [expr {[$box xMax] + 3 * $micron}]
        }
        set buffer_y [expr {min($y, [$box yMax] - 2 * $micron)}]

        set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $name _]"]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
        $sram_net setSigType CLOCK
        [$buffer findITerm Y] connect $sram_net
        $iterm connect $sram_net
        set input [$buffer findITerm A]

        # Nets early enough to leave room for the buffer and the wire, nearest first
        set ranked {}
        foreach net [ungated_tree_nets [$block findNet $root]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match clkbuf_sram_* [[$driver getInst] getName]]} continue
            set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
            if {$arrival < $target - 40} {
                lappend ranked [list [net_distance $net $buffer_x $buffer_y] $net]
            }
        }
        # A net is taken only if every load on it keeps a slew of 100 ps on estimated wires, or
        # else the one with the least slew: two buffers at 350 ps against 320 ps after routing
        # (release run) hung on a level-one net whose estimate had not been bounded.
        set ranked [lsort -real -index 0 $ranked]
        set best ""
        set best_error 1e12
        set best_latency 0
        set least ""
        set least_slew 1e12
        set least_latency 0
        foreach entry [lrange $ranked 0 7] {
            set net [lindex $entry 1]
            $input connect $net
            estimate_parasitics -placement
            set latency [get_property [get_pins $name/clk] arrival_max_rise]
            set slew 0
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                if {[get_property $pin direction] eq "input"} {
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
            $input disconnect
            if {$slew < $least_slew} {
                set least $net
                set least_slew $slew
                set least_latency $latency
            }
            if {$slew > 100} continue
            if {abs($latency - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($latency - $target)}]
                set best_latency $latency
            }
        }
        if {$best eq ""} {
            set best $least
            set best_latency $least_latency
            puts "SRAM $name no net under 100 ps, least slew [format %.1f $least_slew] ps"
        }
        $input connect $best
        puts "SRAM $name clk from [$best getName], [format %.1f $best_latency] ps"
    }
    estimate_parasitics -placement
    foreach {iterm root} $sram_clock_pins {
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
