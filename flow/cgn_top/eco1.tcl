set start_time [clock seconds]
source $::env(OPEN_SCRIPT)
source [file join $flow_dir common report.tcl]
set_thread_count $::env(THREADS)
source $::env(CLOCK_REPORTS)
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_MARGIN)
set slew_target $::env(DATA_SLEW_TARGET)

# START TIMING
# The frozen top is timed on its own extraction. The SDC's port loads are timed wrongly until the
# SPEF is read once more after them.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
report_stage eco1_before

# START STATE
# Every instance with its master and place, and every net with its pins, so that the changed
# cells and nets are known at the end.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return $pins
}
set start_pins [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# GATES
# Each bank's lookup index pin gets an AND of its present net and the bank's lookup valid pin.
# The gate stands beside the pin's present driver, the last cell that the bank shares with
# another bank, so that the wire from there to the pin is quiet while the bank is idle.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set banks [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgn_bank"} {
        continue
    }
    $inst getName
}]]
if {[llength $banks] != 4} {
    error "found [llength $banks] banks, not 4"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gates {}
foreach bank_name $banks {
    set bank [$block findInst $bank_name]
    set valid_net [[$bank findITerm lookup_valid] getNet]
    set enable_net [odb::dbNet_create $block eco1_${bank_name}_lookup_enable]
    set bank_gates {}
    for {set bit 0} {$bit < 13} {incr bit} {
        set pin [$bank findITerm "lookup_index\[$bit\]"]
        set index_net [$pin getNet]
        set driver [[$index_net getFirstOutput] getInst]
        set name eco1_${bank_name}_lookup_gate_$bit
        set gate [odb::dbInst_create $block $gate_master $name]
        set output [odb::dbNet_create $block eco1_${bank_name}_lookup_index_$bit]
        [$gate findITerm A] connect $index_net
        [$gate findITerm B] connect $enable_net
        $pin disconnect
        $pin connect $output
        [$gate findITerm Y] connect $output
        lassign [$driver getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend bank_gates [list $gate $x $y]
    }

    # The 13 enables hang on one buffer at the gates' centre, so that the inverter after the
    # valid register keeps its single load. Without it the inverter of u_bank2's valid, 60 um
    # from its pin and 20 um from its gates, gave the gates' inputs 347 ps of slew at the slow
    # corner.
    set buffer [odb::dbInst_create $block $buffer_master eco1_${bank_name}_lookup_enable_buffer]
    [$buffer findITerm A] connect $valid_net
    [$buffer findITerm Y] connect $enable_net
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $bank_gates {lindex $entry 1}]] / 13.0)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $bank_gates {lindex $entry 2}]] / 13.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend gates {*}$bank_gates [list $buffer $x $y]
}
global_connect
puts "ECO1_GATES [llength $gates] cells on [llength $banks] banks"

# TIMING OF THE NEW PATHS
# Every net is estimated from placement for this check alone, since an estimate of the changed
# nets beside the extraction of the others stops the session in the estimator. The checks cover
# the paths through the new cells, which end at the banks' input registers. A gate whose output
# is over the slew target or whose pin misses the setup target takes the next size, before it is
# placed. A new cell's input over the slew target, or a path under the hold target at the fast
# corner, stops the stage, since nothing here adds delay.
estimate_parasitics -placement
set sizes {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L}
set resized 0
foreach entry $gates {
    set name [[lindex $entry 0] getName]
    if {![string match *_gate_* $name]} {
        continue
    }
    set output [get_pins $name/Y]
    set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
    while {[get_property $load slew_max] > $slew_target || [get_property $output slack_max] < $setup_target} {
        set size [lsearch $sizes [get_property [get_cells $name] ref_name]]
        if {$size == [llength $sizes] - 1} {
            error "$name: slew [format %.1f [get_property $load slew_max]] ps, setup\
                [format %.1f [get_property $output slack_max]] ps at the largest size"
        }
        replace_cell [get_cells $name] [lindex $sizes [expr {$size + 1}]]
        incr resized
    }
}
set worst_setup 1e9
set worst_hold 1e9
set worst_slew 0.0
foreach entry $gates {
    set name [[lindex $entry 0] getName]
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input"} {
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
    set output [get_pins $name/Y]
    set worst_setup [expr {min($worst_setup, [get_property $output slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $output slack_min])}]
}
puts [format "ECO1_TIMING setup %.1f ps hold %.1f ps input slew %.1f ps, %d gates resized" \
    $worst_setup $worst_hold $worst_slew $resized]
if {$worst_hold < $hold_target} {
    error "a new gate's path is [format %.1f $worst_hold] ps from hold, under the margin of $hold_target ps"
}
if {$worst_slew > $slew_target} {
    error "a new cell's input is at [format %.1f $worst_slew] ps of slew, over the target of $slew_target ps"
}

# PLACEMENT IN FILL
# The routed design is full of fill. Each gate takes the run of abutting fill cells of its own
# width nearest its driver, within 10 um, and those fill cells go. Nothing else moves.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set reach [expr {10 * $micron}]
set xs [lmap entry $gates {lindex $entry 1}]
set ys [lmap entry $gates {lindex $entry 2}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $reach}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2 * $reach}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $reach}]]
set fill [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign $window x_low y_low x_high y_high
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
        continue
    }
    dict lappend fill $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
proc fill_run {cells width target_x} {
    # The start of the run of abutting cells exactly $width wide nearest $target_x, with its cells.
    set best {}
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
        set start [lindex $cells $first 0]
        set end $start
        set names {}
        for {set index $first} {$index < [llength $cells] && $end - $start < $width} {incr index} {
            lassign [lindex $cells $index] x cell_width name
            if {$x != $end} {
                break
            }
            set end [expr {$x + $cell_width}]
            lappend names $name
        }
        if {$end - $start == $width} {
            set distance [expr {abs($start - $target_x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $start $names]
            }
        }
    }
    return $best
}
set removed {}
foreach entry $gates {
    lassign $entry gate target_x target_y
    set width [[$gate getMaster] getWidth]
    set best {}
    foreach row_y [dict keys $fill] {
        set row_distance [expr {abs($row_y - $target_y)}]
        if {$row_distance > $reach || ($best ne "" && $row_distance >= [lindex $best 0])} {
            continue
        }
        set run [fill_run [dict get $fill $row_y] $width $target_x]
        if {$run eq ""} {
            continue
        }
        set distance [expr {[lindex $run 0] + $row_distance}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance [lindex $run 1] $row_y [lindex $run 2]]
        }
    }
    if {$best eq ""} {
        error "no fill of [expr {$width / double($micron)}] um within 10 um of [$gate getName]"
    }
    lassign $best distance x y names
    set orient [[$block findInst [lindex $names 0]] getOrient]
    foreach name $names {
        odb::dbInst_destroy [$block findInst $name]
        lappend removed $name
    }
    dict set fill $y [lmap cell [dict get $fill $y] {
        if {[lsearch -exact $names [lindex $cell 2]] >= 0} {
            continue
        }
        set cell
    }]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
}
check_placement -verbose
set handle [open [file join $::env(REPORT_DIR) eco1_fill_removed.txt] w]
puts $handle [join [lsort -dictionary $removed] \n]
close $handle
puts "ECO1_FILL removed [llength $removed] fill cells"

# CHECK OF THE START CELLS
# Every start cell but the displaced fill is still there with its master, place and orientation.
set changed {}
dict for {name cell} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $removed $name] < 0} {
            lappend changed "$name removed"
        }
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
        lappend changed "$name changed"
    }
}
if {[llength $changed] > 0} {
    error "start cells changed: [lrange $changed 0 9]"
}

# ROUTING
# The changed nets lose their wires and get global routes of their own. Every other net keeps
# its guides and its wires as the frozen top has them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -end_incremental -verbose \
    -congestion_report_file [file join $::env(REPORT_DIR) eco1_congestion.rpt]
set reroute {}
dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend reroute $name
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO1_ROUTE [llength $reroute] of [llength [$block getNets]] nets: [lsort $reroute]"
detailed_route -output_drc [file join $::env(REPORT_DIR) eco1_drc.rpt] -verbose 1
puts "ROUTER_VIOLATIONS [drt::detailed_route_num_drvs]"
if {[drt::detailed_route_num_drvs] > 0} {
    error "the detailed router left [drt::detailed_route_num_drvs] violations"
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_VERILOG)

# FINAL TIMING
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set worst_setup 1e9
set worst_hold 1e9
foreach entry $gates {
    set output [get_pins [[lindex $entry 0] getName]/Y]
    set worst_setup [expr {min($worst_setup, [get_property $output slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $output slack_min])}]
}
puts [format "ECO1_TIMING extracted: setup %.1f ps hold %.1f ps through the new gates" $worst_setup $worst_hold]
report_clock_figures eco1
report_stage eco1
read_sdc $::env(SHIFT_SDC_FILE)
sta::arrivals_invalid
report_stage eco1_shift
puts "ECO1_CHANGES cells added [llength $gates] fill removed [llength $removed] nets routed [llength $reroute]"
puts "ECO1_TIME [expr {[clock seconds] - $start_time}] s"
