# TIMING POLISH
# The last few picoseconds on the routed database, by Vt swaps only, so that no wire changes and
# the repair's extracted parasitics stay those of the layout. An endpoint under the polish
# target at the slow corner gets SLVT on its path's LVT cells, each swap kept where it helps the
# endpoint and the hold slack through the cell stays at the target; one under the target in hold
# at the fast corner gets LVT on its path's SLVT cells, where the setup slack through the cell
# stays at the target. In release_4 the repair's routing left setup at -1.2 ps and hold at
# -1.5 ps, each on one endpoint, after the repair had met its own margins before routing.
# Endpoints still short are listed, and sign-off judges them.
source [file join $flow_dir common vt_swap.tcl]

proc polish_endpoints {kind target} {
    if {$kind eq "setup"} {
        return [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $target]
    }
    return [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $target]
}

proc polish {kind target} {
    if {$kind eq "setup"} {
        lassign {L SL slack_max slack_min} from to own other
    } else {
        lassign {SL L slack_min slack_max} from to own other
    }
    # The paths are read out as names first, since a property read or a swap frees them. With
    # the cells read path by path, release_22's top, with 40 endpoints under the target, stopped
    # on a segmentation fault in sta::Path::vertex.
    set ends [lmap path_end [polish_endpoints $kind $target] {
        list [get_full_name [$path_end pin]] [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    }]
    set swaps 0
    foreach end $ends {
        lassign $end end_name pin_names
        set cells [path_cells $pin_names]
        set end_pin [get_pins -quiet $end_name]
        if {$end_pin eq ""} {
            continue
        }
        dict for {name pin} $cells {
            set before [get_property $end_pin $own]
            if {$before >= $target} {
                break
            }
            set master [get_property [get_cells $name] ref_name]
            set other_vt [twin $master $from $to]
            if {$other_vt eq ""} {
                continue
            }
            swap $name $other_vt
            if {[get_property $end_pin $own] <= $before || [get_property $pin $other] < $target} {
                swap $name $master
            } else {
                incr swaps
                puts "POLISH $kind $name $master -> $other_vt ([format %.1f $before] ->\
                    [format %.1f [get_property $end_pin $own]] ps at [get_full_name $end_pin])"
            }
        }
    }
    foreach end_name [lmap path_end [polish_endpoints $kind 0] {get_full_name [$path_end pin]}] {
        set end_pin [get_pins -quiet $end_name]
        if {$end_pin ne ""} {
            puts "POLISH_LEFT $kind $end_name [format %.1f [get_property $end_pin $own]] ps"
        }
    }
    return $swaps
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(POLISH_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(POLISH_SPEF)
}
set polish_target $::env(POLISH_TARGET)
puts "POLISH_SWAPS func setup [polish setup $polish_target] hold [polish hold $polish_target]"

# Shift holds scan_en at 1, so its hold paths through the scan inputs get a pass of their own. As
# in the repair, every arrival is computed again after the switch, and the functional constraints
# are read back for the rest of the finish.
read_sdc $::env(SHIFT_SDC_FILE)
sta::arrivals_invalid
puts "POLISH_SWAPS shift hold [polish hold $polish_target]"
read_sdc $::env(SDC_FILE)
sta::arrivals_invalid
