# CLOCK REPORTS
# A bank's own tree is in its Liberty view as the clock pin's min_ and max_clock_tree_path, and
# the midpoint of the two stands for its flops' mean latency. Each bank counts as its pin arrival
# plus that latency. The figures are the slow corner's late arrivals.
proc bank_tree_latency {corner side} {
    if {$::env(BANK_LIBS) eq ""} {
        return 0.0
    }
    set handle [open [file join $::env(BANK_DIR) cgn_bank_$corner.lib]]
    set text [read $handle]
    close $handle
    set pattern [string map [list SIDE $side] \
        {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> latency]} {
        return 0.0
    }
    return $latency
}

proc bank_internal_latency {corner} {
    return [expr {([bank_tree_latency $corner min] + [bank_tree_latency $corner max]) / 2.0}]
}

proc report_clock_figures {stage} {
    set prefix [file join $::env(REPORT_DIR) $stage]
    report_clock_skew -setup -digits 1 -include_internal_latency > ${prefix}_clock_skew.txt
    report_clock_skew -hold -digits 1 -include_internal_latency >> ${prefix}_clock_skew.txt
    report_clock_latency -digits 1 -include_internal_latency > ${prefix}_clock_latency.txt

    set bank_latency [bank_internal_latency slow]
    set figures [dict create stage $stage bank_internal_ps [format %.1f $bank_latency]]
    foreach clock {clk lite_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set macros {}
        if {$clock eq "clk"} {
            foreach inst [[ord::get_db_block] getInsts] {
                set master [$inst getMaster]
                if {![$master isBlock]} {
                    continue
                }
                set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
                if {[$master getName] eq "cgn_bank"} {
                    dict set figures [$inst getName]_pin_ps [format %.1f $arrival]
                    set arrival [expr {$arrival + $bank_latency}]
                } else {
                    dict set figures [$inst getName]_ps [format %.1f $arrival]
                }
                lappend macros $arrival
            }
        }
        set all [concat $arrivals $macros]
        # The flat estimate reads each bank's flops at its pin arrival plus the view's earliest and
        # latest tree under the late derate, as the flat clock report reads the banks' netlist.
        if {$clock eq "clk" && $::env(BANK_LIBS) ne ""} {
            set flat $arrivals
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
                    if {[[$inst getMaster] getName] eq "cgn_bank"} {
                        lappend flat [expr {$arrival + 1.05 * [bank_tree_latency slow min]}] \
                            [expr {$arrival + 1.05 * [bank_tree_latency slow max]}]
                    } else {
                        lappend flat $arrival
                    }
                }
            }
            dict set figures clk_flat_estimate_insertion_ps [format %.1f [tcl::mathfunc::max {*}$flat]]
            dict set figures clk_flat_estimate_skew_ps \
                [format %.1f [expr {[tcl::mathfunc::max {*}$flat] - [tcl::mathfunc::min {*}$flat]}]]
        }
        dict set figures ${clock}_registers [llength $arrivals]
        dict set figures ${clock}_mean_ps [format %.1f [mean_clock_arrival $clock slow]]
        dict set figures ${clock}_mean_fast_ps [format %.1f [mean_clock_arrival $clock fast]]
        dict set figures ${clock}_insertion_ps [format %.1f [tcl::mathfunc::max {*}$all]]
        dict set figures ${clock}_skew_ps \
            [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        dict set figures ${clock}_register_skew_ps \
            [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }

    set handle [open ${prefix}_clock_figures.txt w]
    dict for {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
    puts "CLOCKS $figures"
}

# CLOCK BALANCE AFTER ROUTING
# The tree is balanced on estimated wires. Once routed, the distribution's long wires on the upper
# layers came out up to 20 ps faster than the estimate and the packer's delayed branches 18 ps
# slower, which spread the spine's flops from 74 to 110 ps (top_clock_1). Each leaf whose earliest
# flop lies more than 90 ps ahead of the latest sink through both levels therefore gets BUFx4
# delay buffers, as long as its latest flop stays 5 ps inside that sink.
# A delay buffer goes behind the driver that it delays and takes all of that driver's loads, so
# that no net above the driver changes. A net whose pins change is timed on its placement
# estimate from here on, and the repair had put the bank delays ahead of the branch buffers, on
# the tap's net: its estimate read the spine up to 20 ps earlier than its routed wires, so the
# hold repair passed u_registers.taken_address[7] at -9.9 ps at FF, which it kept once routed
# again (-7.8 ps, trial_31). The new nets are a few micrometres long, and their estimate errs
# little.
proc delay_behind {driver count name} {
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net]
        set loads [get_pins [get_full_name $buffer]/A]
    }
}
# Span of clk's sinks through both levels at the slow corner: flops, FIFO macros and the banks'
# window, as the flat estimate of report_clock_figures reads them.
proc flat_clock_span {} {
    lassign [bank_sink_window] low high
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master getName] eq "cgn_bank" || !([$master isBlock] || [string match *DF* [$master getName]])} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [expr {$high - $low}]
}

proc bank_sink_window {} {
    set low 1e9
    set high 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "cgn_bank"} {
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            set low [expr {min($low, $arrival + 1.05 * [bank_tree_latency slow min])}]
            set high [expr {max($high, $arrival + 1.05 * [bank_tree_latency slow max])}]
        }
    }
    return [list $low $high]
}

proc balance_routed_clock {} {
    set step 26.0
    set high 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            if {[[$inst getMaster] getName] eq "cgn_bank"} {
                set arrival [expr {$arrival + 1.05 * [bank_tree_latency slow max]}]
            }
            set high [expr {max($high, $arrival)}]
        }
    }
    set leaves [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set high [expr {max($high, $arrival)}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $arrival
    }
    set floor [expr {$high - 90.0}]

    # BANK BRANCHES
    # The bank branches' long wires from the tap route faster than their estimate, and in
    # release_28 the banks' earliest SRAMs came 17 ps ahead of the floor (flat skew 107.3 ps). The
    # banks then get BUFx4 delay buffers between each branch buffer and its bank pin, one at a
    # time, while their earliest sink is under the floor. A buffer that drives the bank pin
    # delays it by about 45 ps (trial_31), so each round is kept only where it narrows the span
    # of clk's sinks through both levels, and is otherwise taken out again.
    set bank_buffers 0
    while {$bank_buffers < 3} {
        lassign [bank_sink_window] bank_low bank_high
        if {$bank_low >= $floor} {
            break
        }
        set span [flat_clock_span]
        set before [net_pins]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "cgn_bank"} {
                continue
            }
            set branch [[ord::get_db_block] findInst clkbuf_bank_[$inst getName]]
            lassign [$branch getLocation] x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_routed_bank_delay -net_name clkbuf_routed_bank_delay_net
        }
        estimate_changed_nets $before
        sta::delays_invalid
        sta::arrivals_invalid
        set narrowed [flat_clock_span]
        if {$narrowed >= $span} {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] ne "cgn_bank"} {
                    continue
                }
                set pin [$inst findITerm clk]
                set output [$pin getNet]
                set buffer [[$output getFirstOutput] getInst]
                set upstream [[$buffer findITerm A] getNet]
                $pin disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                $pin connect $upstream
                est::estimate_parasitic_net [get_nets [$upstream getName]]
            }
            sta::delays_invalid
            sta::arrivals_invalid
            puts [format "ROUTED_BANKS a delay buffer a bank taken out: span %.1f ps against %.1f ps" \
                $narrowed $span]
            break
        }
        incr bank_buffers
    }
    lassign [bank_sink_window] bank_low bank_high
    puts [format "ROUTED_BANKS %d delay buffers a bank, banks' sinks %.1f to %.1f ps, floor %.1f ps" \
        $bank_buffers $bank_low $bank_high $floor]

    set delayed 0
    set buffers 0
    set before [net_pins]
    dict for {name arrivals} $leaves {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$earliest >= $floor} {
            continue
        }
        set count [expr {int(ceil(($floor - $earliest) / $step))}]
        set count [expr {min($count, int(floor(($high - 5.0 - $latest) / $step)))}]
        set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
        if {$count < 1 || $driver eq "NULL"} {
            continue
        }
        delay_behind [$driver getInst] $count clkbuf_routed_delay
        incr delayed
        incr buffers $count
    }
    estimate_changed_nets $before
    sta::delays_invalid
    sta::arrivals_invalid
    puts [format "ROUTED_BALANCE latest sink %.1f ps, %d leaves delayed by %d buffers" \
        $high $delayed $buffers]
    balance_routed_lite
}

# LITE CLOCK AFTER ROUTING
# Once routed, lite_clk's trunk came out faster than its estimate while clk's spine came slower:
# in top_clock_3 its registers went from 9 ps after clk's mean at SS to 19 ps ahead of it, and
# rst_n paths into them missed setup by up to 51.6 ps. The lag is measured again here on
# extracted wires and trimmed one BUFx4 at a time ahead of the trunk's first buffer, each
# change measured on its placement estimate. Over the ceiling, the crossings into clk lose
# setup, and the pin's delay buffers from the tree stage come out again. Under the floor, the
# rst_n paths lose setup, and delay buffers go in, up to four.
set lite_lag_floor_ps 20.0
set lite_lag_ceiling_ps 50.0
proc lite_lag {} {
    return [expr {[mean_clock_arrival lite_clk slow] - [mean_clock_arrival clk slow]}]
}

proc remeasure_lite_lag {before} {
    estimate_changed_nets $before
    sta::delays_invalid
    sta::arrivals_invalid
    return [lite_lag]
}

proc balance_routed_lite {} {
    global lite_lag_floor_ps lite_lag_ceiling_ps
    set block [ord::get_db_block]
    set first [$block findInst clkbuf_lite_trunk_0]
    if {$first eq "NULL"} {
        error "balance_routed_lite: lite_clk has no trunk (clkbuf_lite_trunk_0)"
    }
    set input [$first findITerm A]
    set lag [lite_lag]
    set routed $lag
    set before [net_pins]

    # REMOVAL
    set removed 0
    while {$lag > $lite_lag_ceiling_ps} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_lite_delay* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        set output [$input getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $input connect $upstream
        incr removed
        set lag [remeasure_lite_lag $before]
    }

    # SLVT TRUNK
    # With no delay buffer left to take out, the trunk's buffers take SLVT one at a time from the
    # pin while the lag stays over the ceiling. In release_28 the lag came out at 64.7 ps with no
    # delay buffer on the pin. A swap keeps the footprint and the pins, so no wire changes.
    set swapped 0
    foreach pattern {clkbuf_lite_trunk_* clkbuf_lite_tap clkbuf_lite_spine_* clkbuf_lite_feed_*} {
        foreach name [lsort -dictionary [lmap inst [$block getInsts] \
                {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]] {
            if {$lag <= $lite_lag_ceiling_ps} {
                break
            }
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set faster [twin $master L SL]
            if {$faster eq ""} {
                continue
            }
            swap [$inst getName] $faster
            incr swapped
            incr ::routed_clock_swaps
            set lag [remeasure_lite_lag $before]
        }
    }

    # ADDITION
    lassign [$first getLocation] x y
    set added 0
    while {$lag < $lite_lag_floor_ps && $added < 4} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clkbuf_lite_trunk_0/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_lite_routed_delay -net_name clkbuf_lite_routed_delay_net
        incr added
        set lag [remeasure_lite_lag $before]
    }
    puts [format "LITE_LAG routed %.1f ps after clk's mean at SS, %d delay buffers removed, %d trunk buffers to SLVT, %d added, %.1f ps%s" \
        $routed $removed $swapped $added $lag [expr {$lag > $lite_lag_ceiling_ps ? ", over the ceiling" : ""}]]
}
