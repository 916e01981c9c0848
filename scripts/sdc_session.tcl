source [file join [file dirname [file normalize [info script]]] .. flow common libraries.tcl]

set level $::env(LEVEL)
set corners {slow typical fast}
set codes {slow SS typical TT fast FF}

# LIBRARIES
# The top's banks are timed by the hand-off's own Liberty views of the bank.
define_corners {*}$corners
foreach corner $corners {
    set libs [concat $lib_files($corner) $macro_libs]
    if {$::env(BANK_VIEWS) ne ""} {
        lappend libs [string map [list {{corner}} $corner] $::env(BANK_VIEWS)]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# NETLIST AND PARASITICS
# read_spef -name keeps the parasitics out of the corner's timing, though the annotation report
# then counts them, so the corner's own name is left to read_spef.
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
    read_spef -corner $corner [string map [list {{code}} [dict get $codes $corner]] $::env(SPEF)]
}

# Drivers whose net has no load (the tree builder's dummy loads, unread inputs) carry no
# parasitics and are left out of the count. OpenSTA lists an input port as a driver without
# parasitics even where its net has them, so a port counts by the wire capacitance of its net,
# which has the port's name.
proc loaded {net} {
    expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    set unloaded 0
    set unannotated {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set port [get_ports -quiet $name]
        set pin [get_pins -quiet $name]
        if {$port ne ""} {
            set net [get_nets -quiet $name]
            if {$net ne "" && ![loaded $net]} {
                incr unloaded
            } elseif {$net eq "" || [$net wire_capacitance [sta::find_scene $corner] max] <= 0.0} {
                lappend unannotated $name
            }
        } elseif {$pin eq "" || [$pin net] eq "NULL"} {
            incr unloaded
        } elseif {![loaded [get_nets -of_objects $pin]]} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    }
    puts "ANNOTATION $corner unannotated [llength $unannotated] unloaded $unloaded [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# Every command of the file is echoed, so the count of commands read can be checked against it.
puts "SDC_BEGIN"
if {[catch {read_sdc -echo $::env(SDC)} message]} {
    puts "SDC_ERROR $message"
    exit 1
}
puts "SDC_END"

# SLACK
foreach corner $corners {
    puts [format "FIGURE %s setup %.1f hold %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}
