# HOLD BUFFERS OF ONE STAGE
if {$::env(POWER_LIBS) eq ""} {
    read_db $::env(INPUT_DB)
    set output [open $::env(OUTPUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            puts $output [$inst getName]
        }
    }
    close $output
    exit
}

# SESSION
# Sign-off's power session: its libraries, the TT SPEF, the port loads of its SDC and the
# workload's activity, with no clocks.
namespace eval ::so {}
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORT_LOADS)
source $::env(ACTIVITY)

# INSTANCE POWER
set output [open [file join $::env(OUTPUT_DIR) power.tsv] w]
foreach inst [sta::network_leaf_instances] {
    puts $output [join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $output

# CELLS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set output [open [file join $::env(OUTPUT_DIR) cells.tsv] w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    puts $output [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] $area] \t]
}
close $output

# HOLD BUFFERS
# Each buffer is followed through further hold buffers, and through the port buffers and other
# repeaters, to the pins that it drives. The worst hold path through it, in functional mode at
# TT, gives its start and the endpoint that it serves where it drives logic or more than one
# kind of pin.
# The SDC is written in ps and fF, and set_units only checks the units, so they are set first.
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
proc describe {pin} {
    if {[$pin is_top_level_port]} {
        return "[get_full_name $pin] port"
    }
    return "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
}

set output [open [file join $::env(OUTPUT_DIR) chains.tsv] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend sinks "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName] $master"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks "[$bterm getName] port"
        }
    }
    set start ""
    set end ""
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {[llength $paths] > 0} {
        set start [get_full_name [get_property [lindex $paths 0] startpoint]]
        set end [describe [[lindex $paths 0] pin]]
    }
    puts $output [join [list $name [[$inst getMaster] getName] $start $end [join $sinks ";"]] \t]
}
close $output
puts "HOLD_CENSUS_DONE"
