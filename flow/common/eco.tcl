source $::env(OPEN_SCRIPT)
source [file join $flow_dir common report.tcl]
set_thread_count $::env(THREADS)
if {[info exists ::env(CLOCK_REPORTS)]} {
    source $::env(CLOCK_REPORTS)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_MARGIN)

source [file join $flow_dir common eco_common.tcl]
read_extracted 5_2_eco_before
report_stage 5_2_eco_before

# NETS CHANGED BEFORE ROUTING
# Every net keeps its extracted parasitics. A net that the stage creates or whose pins it changes
# is estimated from placement, as the resizer does for its own buffers once the source is set:
# without it, the release_4 repair timed the clock cuts' nets as bare pins (EST-0027), and a
# capture clock that came out 9 ps later once routed left a scan step 1.5 ps short of hold at FF.
est::set_parasitics_src placement

# est::estimate_parasitic_net reads the estimator's block, which only a full estimate or a
# resizer command's incremental guard sets. In release_26 no resizer command came before the
# first estimate of a changed net, and OpenROAD crashed on the unset block. A full estimate
# would replace the extracted parasitics and keep tracking every later database edit, which
# the next resizer command refuses (EST-0104). A hold repair whose margin no endpoint can miss
# (-1 us) opens and closes the guard and changes nothing.
rsz::repair_hold 0.0 -1e-6 1 0.0 0 0 0 0
# A buffer put ahead of a load leaves its net with as many pins as before, so each net is known
# by its pins' names.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                $iterm getName}]]
        }
    }
    return $pins
}
proc estimate_changed_nets {before} {
    set count 0
    set after [net_pins]
    foreach name [dict keys $after] {
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        set sta_net [get_nets -quiet $name]
        if {$sta_net ne ""} {
            est::estimate_parasitic_net $sta_net
            incr count
        }
    }
    return $count
}
set pins_before [net_pins]

source [file join $flow_dir common vt_swap.tcl]

# A data cell on a path short of the setup target takes SLVT where the hold slack through it
# stays above the hold margin. A swap frees the timing graph's paths, so their pins are read
# first.
proc repair_setup_by_vt {} {
    global setup_target hold_target
    set swaps 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $setup_target]
        if {[llength $ends] == 0} {
            break
        }
        set paths [lmap path_end $ends {lmap pin [[$path_end path] pins] {get_full_name $pin}}]
        set tried [dict create]
        foreach path $paths {
            foreach pin_name $path {
                set pin [get_pins -quiet $pin_name]
                if {$pin eq "" || [get_property $pin direction] ne "output"
                        || [llength [get_property $pin clocks]] > 0} {
                    continue
                }
                set inst [get_cells -of_objects $pin]
                set name [get_full_name $inst]
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                set master [get_property $inst ref_name]
                set faster [twin $master L SL]
                set before [get_property $pin slack_max]
                if {$faster eq "" || $before >= $setup_target} {
                    continue
                }
                swap $name $faster
                if {[get_property $pin slack_min] < $hold_target || [get_property $pin slack_max] <= $before} {
                    swap $name $master
                } else {
                    incr swaps
                    puts "VT_SWAP setup $name $master -> $faster ([format %.1f $before] -> [format %.1f [get_property $pin slack_max]] ps)"
                }
            }
        }

        # A pin's slack brings required times up to date only down to that pin's level, so an
        # endpoint below it whose arrival changed keeps a required time of zero. The worst slack
        # reads it as it stands (-1,803.4 ps at u_lite_slave.read_address_ready in release_12,
        # whose slack was +88.6 ps), so the pending required times are found first.
        sta::find_requireds
        puts "VT_PASS setup $pass endpoints [llength $ends] worst [format %.1f [worst_slack -max -scene slow]] ps"
    }
    set left [lmap path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
            -endpoint_path_count 1 -slack_max 0] {get_full_name [$path_end pin]}]
    foreach name $left {
        puts "VT_LEFT $name [format %.1f [get_property [get_pins $name] slack_max]] ps"
    }
    return $swaps
}

# ROUTED CELLS
# Routed cells are locked, so only the new buffers are placed. The global router follows every
# net that changes from here on, the clock cuts' too.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set route_changed [expr {[info exists ::env(ECO_ROUTE_CHANGED)] && $::env(ECO_ROUTE_CHANGED)}]
if {$route_changed} {
    set routed_pins [net_pins]
}
global_route -start_incremental

# CLOCK BALANCE
set routed_clock_swaps 0
if {[info commands balance_routed_clock] ne ""} {
    report_clock_figures 5_2_eco_before
    balance_routed_clock
}

# CLOCK PIN SLEW
# The target applies to flops at the slow corner, whose edges read 6 to 12% slower there than at
# the typical corner that sign-off limits. The driver of a leaf net over it takes SLVT, and a net
# still over it is cut at the widest gap between its loads along its longer side (CLOCK NET
# CUTS below). The FIFO macros
# keep their drivers: they are the tree's earliest sinks, and a faster driver widened the skew
# through both levels to 111 ps.
set slew_target $::env(CLOCK_SLEW_TARGET)
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && [get_property $pin slew_max] > $slew_target} {
        set net [get_nets -of_objects $pin]
        dict set slow_nets [get_full_name $net] $net
    }
}
set cut_nets {}
set clock_swaps $::routed_clock_swaps
dict for {name net} $slow_nets {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set faster [twin $master L SL]
    if {$faster ne ""} {
        swap [$driver_inst getName] $faster
        incr clock_swaps
        puts "CLOCK_SLEW driver [$driver_inst getName] $master -> $faster"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_target} {
        lappend cut_nets [list [sta::sta_to_db_net $net] $worst]
    }
}

# CLOCK NET CUTS
# While a flop or clock gate lies more than 50 um from its driver, the net's far group moves off
# the net, the whole group where it spans 50 um or less. One cut of a leaf over 143 um had left
# two flops 66 um from a BUFx4, at 72 ps.
# The far group gets a buffer at its centre where a clock gate drives the net.
# Where the driver is a buffer and the far group is part of its loads, the group gets a twin of
# the driver at its centre, fed from the driver's own input, so that the near loads no longer
# carry the long wire. In release_4 a buffer at the far group's centre left that wire on the
# driver's net: 8 flops of the near group read 95 ps at the slow corner and 73.9 ps at sign-off's
# typical one. A twin beside the driver needed a buffer at the group's centre as well, and that
# level put u_registers.share_shift[0] 26 ps after every other sink in top_hold_3 (flat clk skew
# 102.7 ps).
proc clone_clock_driver {db_net iterms {location {}}} {
    set block [ord::get_db_block]
    set inst [[$db_net getFirstOutput] getInst]
    set index 0
    while {[$block findInst clkbuf_eco_twin$index] ne "NULL"} {
        incr index
    }
    set name clkbuf_eco_twin$index
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    lassign [$inst getLocation] x y
    if {[llength $location]} {
        lassign $location x y
    }
    $twin setOrient [$inst getOrient]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$twin findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

proc cut_clock_net {db_net depth} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || $depth > 4} {
        return
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set reach 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal] && ![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
            set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
    }
    if {[llength $loads] == 0} {
        return
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set driver_master [[[$driver getInst] getMaster] getName]
    # A leaf over the target with every load within reach is held by its wire, not its driver:
    # the half of its loads away from the driver gets a twin of it, and no level is added.
    if {$reach <= 50 * $micron} {
        if {$depth == 0 && [llength $loads] >= 4 && [string match BUF* $driver_master]} {
            set sorted [lsort -real -index $axis $loads]
            set half [expr {[llength $sorted] / 2}]
            set low [lrange $sorted 0 [expr {$half - 1}]]
            set high [lrange $sorted $half end]
            set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
            set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double($half)}]
            set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] \
                / double([llength $high])}]
            set far [expr {abs($high_mean - $origin) > abs($low_mean - $origin) ? $high : $low}]
            clone_clock_driver $db_net [lmap load $far {lindex $load 2}]
            puts "CLOCK_SLEW half [$db_net getName]: [llength $far] of [llength $loads] loads, \
                [format %.0f [expr {$reach / double($micron)}]] um from the driver"
        }
        return
    }
    set far $loads
    if {max($span_x, $span_y) > 50 * $micron} {
        set sorted [lsort -real -index $axis $loads]
        set cut 1
        set widest -1
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        set low [lrange $sorted 0 [expr {$cut - 1}]]
        set high [lrange $sorted $cut end]
        set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
        set far $high
        if {abs([lindex $low 0 $axis] - $origin) > abs([lindex $high end $axis] - $origin)} {
            set far $low
        }
    }
    set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    if {[llength $far] < [llength $loads] && [string match BUF* $driver_master]} {
        set twin_net [clone_clock_driver $db_net [lmap load $far {lindex $load 2}] \
            [list $far_x $far_y]]
        puts "CLOCK_SLEW twin [$db_net getName]: [llength $far] of [llength $loads] loads, \
            [format %.0f [expr {$reach / double($micron)}]] um from the driver"
        cut_clock_net $db_net [expr {$depth + 1}]
        cut_clock_net $twin_net [expr {$depth + 1}]
        return
    }
    # Where every load is far from a buffer that drives nothing else, the buffer's twin at the
    # loads' centre takes them all and the buffer goes, which moves the driver and adds no level.
    # A buffer at the centre, behind the driver, had put a level on two lite_rdata leaves in
    # release_28 (lite_clk skew 119.3 ps).
    if {[llength $far] == [llength $loads] && [string match BUF* $driver_master]
            && [llength [$db_net getITerms]] == [llength $loads] + 1 && [llength [$db_net getBTerms]] == 0} {
        set inst [$driver getInst]
        set name [$inst getName]
        set twin_net [clone_clock_driver $db_net [lmap load $far {lindex $load 2}] [list $far_x $far_y]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $db_net
        puts "CLOCK_SLEW move $name: [llength $far] loads, \
            [format %.0f [expr {$reach / double($micron)}]] um from the driver"
        cut_clock_net $twin_net [expr {$depth + 1}]
        return
    }
    set pins [lmap load $far {
        set iterm [lindex $load 2]
        get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "lib_pin_name == [[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins \
        -location [list [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]] \
        -buffer_name clkbuf_eco_slew -net_name clkbuf_eco_slew_net
    puts "CLOCK_SLEW split [$db_net getName]: [llength $far] of [llength $loads] loads, \
        [format %.0f [expr {$reach / double($micron)}]] um from the driver"
    cut_clock_net $db_net [expr {$depth + 1}]
    cut_clock_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] [expr {$depth + 1}]
}

foreach entry $cut_nets {
    cut_clock_net [lindex $entry 0] 0
}

# DATA PIN SLEW
# Sign-off's extraction reads data pin slews about 6% above this stage's. In release_17 a BUFx10
# driving 85 loads read 313 ps here and 330 ps at sign-off against its 320 ps limit. A signal
# net over the target gets a twin of its buffer driver at the centre of the half of its loads
# away from the driver, fed from the driver's own input, so that no level is added.
proc twin_data_driver {db_net iterms location} {
    set block [ord::get_db_block]
    set inst [[$db_net getFirstOutput] getInst]
    set index 0
    while {[$block findInst eco_slew_twin$index] ne "NULL"} {
        incr index
    }
    set name eco_slew_twin$index
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    lassign $location x y
    $twin setOrient [$inst getOrient]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    [$twin findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
}

set data_slew_twins 0
if {[info exists ::env(DATA_SLEW_TARGET)]} {
    set data_slew_target $::env(DATA_SLEW_TARGET)
    set slow_data_nets [dict create]
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] > $data_slew_target} {
                dict set slow_data_nets [$db_net getName] $db_net
                break
            }
        }
    }
    dict for {name db_net} $slow_data_nets {
        set driver [$db_net getFirstOutput]
        set driver_master [[[$driver getInst] getMaster] getName]
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {![string match BUF* $driver_master] || [llength $loads] < 4} {
            puts "DATA_SLEW left $name: driver $driver_master, [llength $loads] loads"
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
        set far $high
        if {abs([lindex $low 0 $axis] - $origin) > abs([lindex $high end $axis] - $origin)} {
            set far $low
        }
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        twin_data_driver $db_net [lmap load $far {lindex $load 2}] [list $far_x $far_y]
        incr data_slew_twins
        puts "DATA_SLEW twin $name: $driver_master, [llength $far] of [llength $loads] loads"
    }
    puts "DATA_SLEW [dict size $slow_data_nets] nets over [format %.0f $data_slew_target] ps, $data_slew_twins twins"
}

# After the clock drivers changed, the incremental update once read a setup slack of -1,136 ps
# that a full update did not, so every delay is computed again, the changed clock nets with
# their placement estimates.
puts "ESTIMATED_NETS [estimate_changed_nets $pins_before]"
sta::delays_invalid
sta::arrivals_invalid

# CLOCK GATE ENABLES
# A clock gate sits ahead of its own subtree, so its clock arrives 100 ps and more before its
# registers'. Where its enable misses the setup target at the slow corner, BUFx4 delay buffers
# go ahead of its clock pin, about 23 ps each, up to two. In release_4 the input rst_n reached
# the enable of u_lite_slave.u_read_data_gate through 317 ps of SLVT cells and wire across the
# spine, 1.2 ps short, with that gate's lite_clk at 406 ps and its registers' at 524 to 541 ps.
# Its registers move with it, so only a clock whose registers span under half of the 100 ps skew
# target with the delay added gets it: on release_4's routed database lite_clk's spanned 17 ps,
# clk's 93 ps. A first run that also delayed five gates of clk left five endpoints at -13.7 ps
# (top_eco_4). The hold repair that follows sees the moved registers' paths.
proc register_span {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
proc delay_late_gates {} {
    global setup_target
    set delayed 0
    # The path ends are read out first: a timing update frees them.
    set enables {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $setup_target] {
        set pin [$path_end pin]
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
                && [get_property $pin lib_pin_name] eq "ENA"} {
            lappend enables [get_full_name $pin]
        }
    }
    foreach name $enables {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        set slack [get_property $pin slack_max]
        set count [expr {min(2, int(ceil(($setup_target - $slack) / 23.0)))}]
        set clock [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] clocks]
        if {[llength $clock] != 1} {
            continue
        }
        set span [register_span $clock]
        if {$span + 23.0 * $count >= 50.0} {
            # A gate whose registers leave no room for the whole delay takes the SLVT twin, whose
            # setup time on ENA is 12 ps shorter, and as many buffers as the span allows. With
            # the twin alone the lite_clk read data gate ended 3.2 ps short in top_hold_2.
            set master [get_property $inst ref_name]
            set faster [twin $master L SL]
            if {$faster ne ""} {
                swap [get_full_name $inst] $faster
                incr delayed
            }
            set count [expr {max(0, int(floor((50.0 - $span) / 23.0 - 0.001)))}]
            puts "GATE_DELAY [get_full_name $inst]: setup [format %.1f $slack] ps, [expr {$faster ne "" ? "SLVT gate" : "none"}]\
                and $count buffers, since [get_full_name $clock]'s registers span [format %.1f $span] ps"
            if {$count == 0} {
                continue
            }
        }
        set loads [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_gate_delay -net_name clkbuf_gate_delay_net]
            set loads [get_pins [get_full_name $buffer]/A]
        }
        puts "GATE_DELAY [get_full_name $inst]: setup [format %.1f $slack] ps, $count buffers"
        incr delayed
    }
    return $delayed
}
set pins_before [net_pins]
if {[delay_late_gates] > 0} {
    puts "ESTIMATED_NETS [estimate_changed_nets $pins_before]"
    sta::delays_invalid
    sta::arrivals_invalid
}

# SETUP
set setup_swaps [repair_setup_by_vt]

# HOLD REPAIR
# Shift gets a pass of its own, since the flow's constraints hold scan_en at 0.
if {[catch {repair_hold func $hold_target -max_buffer_percent 2 -verbose} message]} {
    puts "REPAIR STOPPED $message"
}
read_mode $::env(SHIFT_SDC_FILE)
if {[catch {repair_hold shift $hold_target -max_buffer_percent 2 -verbose} message]} {
    puts "REPAIR STOPPED $message"
}
read_mode $::env(SDC_FILE)

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr changed
    }
}
puts "ECO_CHANGES placed $changed setup_swaps $setup_swaps clock_swaps $clock_swaps"

# ROUTING
# The new and moved cells' nets get global routes of their own, and every other net keeps its
# guides. Extraction at the start of this stage drops the router's patches from the database,
# which cost the bank two M2 shapes in its GDS when it was written back unchanged, so a
# database with no change is passed on as it came.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -end_incremental -verbose \
    -congestion_report_file [file join $::env(REPORT_DIR) 5_2_eco_congestion.rpt]
if {$changed + $setup_swaps + $clock_swaps == 0} {
    puts "ROUTER_VIOLATIONS 0 (no change, the routed database is passed on)"
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    file mtime $::env(OUTPUT_DB) [clock seconds]
    exit
}

# CHANGED NETS
# The top routes again only the nets that the repair changed. The bank removes every signal
# wire and routes all of them again, as in release 1.4, so that its signed-off databases and
# views repeat byte for byte and the top above them with them.
if {!$route_changed} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc [file join $::env(REPORT_DIR) 5_2_eco_drc.rpt] -verbose 1
} else {
    # A Vt swap keeps the footprint and the pins, so its nets keep their wires.
    set reroute [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
            dict set reroute $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] 1
            }
        }
    }
    puts "ECO_ROUTE [dict size $reroute] of [llength [$block getNets]] nets: [lsort [dict keys $reroute]]"

    # KEPT WIRES
    # Extraction rewrites every wire, and the detailed router reads the rewritten wires as
    # violations: 487,620 at 30% of its first pass on the bank, where the routed database as read
    # gave none. The kept wires are therefore copied from the input database.
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $::env(INPUT_DB)
    set routed_block [[$routed getChip] getBlock]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set source [$routed_block findNet [$net getName]]
        if {![dict exists $reroute [$net getName]] && $source ne "NULL" && [$source getWire] ne "NULL"} {
            [odb::dbWire_create $net] append [$source getWire]
        }
    }
    odb::dbDatabase_destroy $routed


    # DETAILED ROUTE
    # A router that stops on a pin without an access point (DRT-1231) or ends with violations
    # gets the nets named in its log and report cleared, and the routing goes on in a new session
    # on the written database, which keeps every other wire and the guides. In park_enable_1 a
    # router stopped by DRT-1231 ended every later run in its session with the same 251
    # violations, whether the named nets, every net on its guides or every net on new guides
    # were routed again, while a new session routed the same placement clean.
    set drc_report [file join $::env(REPORT_DIR) 5_2_eco_drc.rpt]
    file delete $drc_report
    set router_log ""
    set failed [catch {tee -variable router_log \
        [list detailed_route -output_drc $drc_report -verbose 1]} message]
    if {$failed || [drt::detailed_route_num_drvs] != 0} {
        reroute_in_new_session 1 $failed $message $drc_report $router_log
    }
    puts "ECO_ROUTE incremental route in one pass"
}
finish_eco
