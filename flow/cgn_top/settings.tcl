source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir cgn_top clocks.tcl]

# SESSION
# Every stage runs with the session's thread count.
set tree_threads ""
# M8 and M9 carry the power grid only.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)

proc set_cells_and_layers {} {
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
}

# PLACEMENT
set place_density $::env(PLACE_DENSITY)

# With the banks as abstracts, every path into and out of them is unconstrained, so the report
# is only kept. With their views, the scan outputs that come straight from a bank pin are let
# through: the bank drives them only once its chains are stitched, and until then its view has
# no arc to them.
proc check_constraints {check_setup_report} {
    set handle [open $check_setup_report]
    set findings [split [string trimright [read $handle]] "\n"]
    close $handle
    set open_findings {}
    set bank_scan_outputs 0
    foreach line $findings {
        if {[regexp {^  (scan_out\[\d+\])$} $line -> port]} {
            # Back through the repair buffers to the driver.
            set net [[[ord::get_db_block] findBTerm $port] getNet]
            set driver ""
            while {$net ne "NULL"} {
                set outputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
                if {[llength $outputs] != 1} {
                    break
                }
                set driver [[[lindex $outputs 0] getInst] getMaster]
                if {![string match BUF* [$driver getName]]} {
                    break
                }
                set net [[[lindex $outputs 0] getInst] findITerm A]
                set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
            }
            if {$driver ne "" && [$driver getName] eq "cgn_bank"} {
                incr bank_scan_outputs
                continue
            }
        }
        if {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && $line ne ""} {
            lappend open_findings $line
        }
    }
    if {$bank_scan_outputs > 0} {
        puts "check_setup: $bank_scan_outputs scan outputs driven by bank pins without arcs"
    }
    if {[llength $open_findings] > 0} {
        if {$::env(BANK_LIBS) ne ""} {
            error "check_setup reports problems, see $check_setup_report: [lrange $open_findings 0 4]"
        }
        puts "check_setup findings kept in $check_setup_report, the banks have no timing views yet"
    }
}

# PLACEMENT REPAIR
# Every data port gets a buffer beside its pin, so no port drives a long wire into the spine.
set buffer_ports_at_placement 1
set max_fanout ""
# Wires of 110 to 180 um from the spine to the log port's output buffers still read up to 420 ps
# at the slow corner, so no wire is left longer than 80 um.
set wire_length_limit {-max_wire_length 80}
set setup_endpoint_report 1
# The placement repair and the tree stage mirror cells for wire length in a fixed order. The
# tool's command gave two outcomes from one database here (see flow/common/mirror.tcl).
source [file join $flow_dir common mirror.tcl]
source [file join $flow_dir common clock_buffers.tcl]
proc mirror_cells {} {
    mirror_for_wirelength
}

# CLOCK TREE
set tree_buffer_percent 30
source [file join $flow_dir cgn_top clock_distribution.tcl]

# The tree builder would put the log FIFO macros and the banks on one macro tree, clocked well
# ahead of the spine's flops, and it misjudged the banks' latency when given them. All six clock
# pins are taken off clk here, and the distribution gives each a branch of its own.
proc detach_macro_clocks {} {
    global sram_pins bank_pins
    set block [ord::get_db_block]
    set sram_pins {}
    set bank_pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram7_64x256"} {
            set iterm [$inst findITerm clk]
            $iterm disconnect
            lappend sram_pins $iterm
        } elseif {$master eq "cgn_bank"} {
            set iterm [$inst findITerm clk]
            $iterm disconnect
            lappend bank_pins $iterm
        }
    }
}

# LONG LEAF NETS
# A leaf net of u_registers.response_clk spread its 8 loads over 105 um in the release run, and
# their clock pins read 105 ps of slew at the typical corner against 60 ps. A leaf net whose loads
# span more than 90 um is cut across its longer side. Where a buffer drives it, the half away
# from the driver gets a twin of that buffer at its centre, fed from the driver's own input, so
# that no level is added. A buffer ahead of the far half had put two u_outbound_pipe flops one
# level after the rest of the spine, its latest sinks by 37 ps at the tree stage of trial_30. A
# leaf that a clock gate drives has no buffer to twin, and its far half still gets a buffer of its
# own. Cutting every leaf over 60 um took 31 nets, most of them gated branches of the completion
# buffer, and spread their registers by the buffer's delay.
proc shape_clock_tree {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set split_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
        if {[llength $loads] < 4} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$dx + $dy <= 90 * [$block getDbUnitsPerMicron]} continue
        set axis [expr {$dx >= $dy ? 0 : 1}]
        lassign [$driver getAvgXY] found driver_x driver_y
        set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
        set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
        set far [expr {abs($high_mean - $origin) > abs($low_mean - $origin) ? $high : $low}]
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set driver_inst [$driver getInst]
        if {[string match BUF* [[$driver_inst getMaster] getName]]} {
            set twin [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_leaf_twin_$split_nets]
            $twin setLocation [expr {round($far_x)}] [expr {round($far_y)}]
            $twin setPlacementStatus PLACED
            [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
            set output [odb::dbNet_create $block clkbuf_leaf_twin_${split_nets}_net]
            $output setSigType CLOCK
            [$twin findITerm Y] connect $output
            foreach load $far {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            set action twin
        } else {
            set pins [lmap load $far {set iterm [lindex $load 2]
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
                -location [list [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]] \
                -buffer_name clkbuf_leaf_split -net_name clkbuf_leaf_split_net
            set action buffer
        }
        puts "leaf split [$net getName] [llength $loads] loads over [format %.0f [expr {($dx + $dy) / 1000.0}]] um,\
            [llength $far] far loads on a $action"
        incr split_nets
    }
    puts "leaf nets split $split_nets"
    estimate_parasitics -placement
}

# Buffers in a chain ahead of the given load pins, all at one spot for the legaliser to spread.
proc add_delay_buffers {loads count x y name {cell BUFx4_ASAP7_75t_L}} {
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
            -buffer_name $name -net_name ${name}_net]
        set loads [get_pins [get_full_name $buffer]/A]
    }
    return $loads
}

# Mean late arrival at the slow corner and mean early arrival at the fast one, over flops only.
# Clock gates sit ahead of their own subtrees, and macros are taken apart.
proc register_arrivals {clock} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc net_distance {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
    }
    return $nearest
}

# LITE CLOCK DELAY
# lite_clk is timed as synchronous with clk, and both the crossings from clk (rst_n, whose
# budget counts from clk's reference register) and those to clk bind at the slow corner. On
# top_eco_5's routed database, with lite_clk's registers 21 ps after clk's mean at SS, the worst
# rst_n path into a lite_clk register had 12.2 ps of setup slack and the worst lite_clk to clk
# path 29.5 ps, so lite_clk's registers belong about 30 ps after clk's mean at SS, inside a
# window of about 10 to 50 ps. Its trunk from the tap region tracks clk across corners, so
# delay buffers go in ahead of the trunk only until the registers reach that lag at SS. The
# repair after routing measures the lag again on extracted wires (balance_routed_lite).
set lite_lag_ps 30.0
proc lite_shortfall {} {
    global lite_lag_ps
    lassign [register_arrivals clk] clk_late clk_early
    lassign [register_arrivals lite_clk] lite_late lite_early
    return [expr {$clk_late + $lite_lag_ps - $lite_late}]
}

proc delay_lite_clock {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set lite_port [$block findBTerm lite_clk]
    set lite_box [$lite_port getBBox]
    set lite_x [expr {([$lite_box xMin] + [$lite_box xMax]) / 2}]
    set lite_y [expr {[$lite_box yMin] - 5 * $micron}]
    set lite_loads [lmap iterm [[$lite_port getNet] getITerms] \
        {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
    set shortfall [lite_shortfall]
    set lite_buffers 0
    for {set round 0} {$round < 4 && $shortfall > 10} {incr round} {
        set lite_loads [add_delay_buffers $lite_loads 1 $lite_x $lite_y clkbuf_lite_delay]
        estimate_parasitics -placement
        set measured [lite_shortfall]
        set count [expr {max(0, int(round($measured / max(1.0, $shortfall - $measured))))}]
        set lite_loads [add_delay_buffers $lite_loads $count $lite_x $lite_y clkbuf_lite_delay]
        incr lite_buffers [expr {$count + 1}]
        estimate_parasitics -placement
        set shortfall [lite_shortfall]
    }
    puts "lite_clk delay buffers $lite_buffers, [format %.1f $shortfall] ps short of its lag after clk at SS"

    # A lag over 40 ps cannot be taken back by buffers, since the tree stage adds none at the pin
    # then. The gated registers sat 59 ps after clk's mean at SS on the trial of the leaf pull, so
    # the trunk's buffers take SLVT one at a time from the pin until the lag is 40 ps or less.
    set swapped 0
    foreach pattern {clkbuf_lite_trunk_* clkbuf_lite_tap clkbuf_lite_spine_* clkbuf_lite_feed_*} {
        foreach name [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] \
                {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]] {
            if {$shortfall >= -10} {
                break
            }
            set master [get_property [get_cells $name] ref_name]
            if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
                continue
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
            estimate_parasitics -placement
            incr swapped
            set shortfall [lite_shortfall]
        }
    }
    puts "lite_clk trunk buffers to SLVT $swapped, [format %.1f $shortfall] ps short of its lag after clk at SS"
}


# PORT REGISTERS
# The port budgets count from the registers' mean arrival, and sign-off holds each port register
# within 50 ps of it. Packet input registers on a short branch came 53 ps early in the release
# run, so a port register ahead of the mean gets a buffer on its leaf. The threshold is 20 ps,
# because the repair's clock slew pass can still give a leaf an SLVT driver, and a register that
# this stage had left alone came 55.4 ps early in release_27.
proc delay_port_registers {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [register_arrivals clk] clk_late clk_early
    set port_registers [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list $net]
        set seen [dict create]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *DF* $master]} {
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
                        dict set port_registers [$inst getName] $inst
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    set port_pins [dict create]
    dict for {name inst} $port_registers {
        set clock_pin [get_pins [$inst getName]/CLK]
        if {[get_property $clock_pin arrival_max_rise] < $clk_late - 20} {
            dict set port_pins $name $clock_pin
        }
    }
    set early_leaves [dict create]
    dict for {name pin} $port_pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early_leaves [[$iterm getNet] getName] $pin
    }
    dict for {leaf pins} $early_leaves {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        add_delay_buffers $pins 1 $x $y clkbuf_port_delay
    }
    puts "port registers [dict size $port_registers], [dict size $port_pins] early on [dict size $early_leaves] leaves, mean [format %.1f $clk_late] ps"
}


# SCAN CHAINS ON THE TREE
# Buffers the resizer put on a moved step are left without loads and are removed.
set remove_unused_scan_buffers 1

# The new order leaves long SI wires on x1 QN drivers, 38 pins over the slew limit on the placed
# top, so the electrical repair runs once more.
proc repair_after_restitch {} {
    repair_design {*}$::wire_length_limit -verbose
}

# GLOBAL ROUTE
# Detailed routing in the crowded north pin band lengthens nets beyond their global routes (66
# pins over the 320 ps slew limit once extracted with a margin of 20%, 8 over it in the release
# run), so the repair keeps a margin of 30%.
set route_slew_margin 30
set route_buffer_percent 30
set pin_access_before_route 0
set padding_at_route_repair 0

proc set_up_global_route {} {
    set_dont_use $::dont_use_cells
}

# PORT BUFFERS
# An input port that drives a register directly leaves hold repair stuck on that endpoint, so
# each such port gets a buffer of its own first.
proc buffer_register_inputs {} {
    set block [ord::get_db_block]
    foreach port [get_ports -filter "direction == input"] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set registers [lmap iterm [$net getITerms] \
            {expr {[string match *DF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
        if {[llength $registers] > 0} {
            lassign [[lindex $registers 0] getAvgXY] found x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name port_buffer -net_name port_buffer_net
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
}

# SHIFT MODE HOLD
# The flow's constraints hold scan_en at 0, so shift gets a hold pass of its own. The shift
# constraints redefine every clock and port, and the functional ones are read again after it.
proc repair_shift_hold {} {
    # The timer's running worst slack and TNS keep the other mode's slack at every endpoint that
    # the new mode leaves without a check, so every arrival is computed again after each read.
    read_sdc $::env(SHIFT_SDC_FILE)
    sta::arrivals_invalid
    if {[catch {repair_hold shift $::env(HOLD_MARGIN) -max_buffer_percent 5 -verbose} \
            message]} {
        puts "REPAIR STOPPED $message"
    }
    read_sdc $::env(SDC_FILE)
    sta::arrivals_invalid
}
