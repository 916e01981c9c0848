source [file join [file dirname [file normalize [info script]]] .. flow common libraries.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# LIBRARIES
define_corners $corner
foreach lib [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $lib
}

# NETLISTS
# The bank's module is defined by its own netlist, so the top links through all four copies.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cgn_top

# PARASITICS
# Without parasitics the run is only a smoke test of the script. Timing then uses ideal clocks, and
# the clock report propagates them through a placed netlist that has no tree yet.
set extracted [expr {$::env(TOP_SPEF) ne ""}]
if {$extracted} {
    read_spef $::env(TOP_SPEF)
    foreach bank $::env(BANKS) {
        read_spef -path $bank $::env(BANK_SPEF)
    }
    # Drivers whose net has no load (the tree builder's dummy loads, unread inputs) carry no
    # parasitics and are left out of the count.
    set annotation [file join $report_dir unannotated_$::env(MODE)_$::env(CORNER).txt]
    report_parasitic_annotation -report_unannotated > $annotation
    set handle [open $annotation]
    set unloaded 0
    set unannotated {}
    foreach line [lrange [split [read $handle] "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    }
    close $handle
    puts "Found [llength $unannotated] unannotated drivers."
    puts "Left out $unloaded unannotated drivers without a load."
    foreach name [lrange $unannotated 0 9] {
        puts "UNANNOTATED $name"
    }
    set ::clock_tree_built 1
} elseif {$::env(TASK) eq "clock"} {
    set ::clock_tree_built 1
}

# CONSTRAINTS
read_sdc $::env(SDC)
puts "SESSION mode $mode corner $corner parasitics [expr {$extracted ? "extracted" : "none"}]"

# SLACK
if {$::env(TASK) eq "timing"} {
    set prefix [file join $report_dir ${mode}_$corner]
    set sides {min}
    if {$corner eq "slow"} {
        set sides {max min}
    }
    foreach side $sides {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1]]
        puts [format "FIGURE %s %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" \
            $check $mode $corner $worst $total $failing]
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -fields {slew cap input_pin} -digits 1 > ${prefix}_$check.txt
    }
}

# CLOCK ARRIVALS
# Late arrivals of the rising edge at every flop and SRAM clock pin, one line a sink. Clock gates
# are tree cells, not sinks.
proc late_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
    }
    $paths finish
    return $found
}

if {$::env(TASK) eq "clock"} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }

    set handle [open [file join $report_dir sinks_$corner.tsv] w]
    puts $handle "clock\tarrival_ps\tcell\tpin"
    dict for {name pin} $sinks {
        set cell [get_property [$pin instance] ref_name]
        set arrivals [late_arrivals $pin]
        if {![dict size $arrivals]} {
            puts $handle "none\t\t$cell\t$name"
        }
        dict for {clock time} $arrivals {
            puts $handle [format "%s\t%.1f\t%s\t%s" $clock $time $cell $name]
        }
    }
    close $handle
    puts "FIGURE sinks [dict size $sinks]"
}
