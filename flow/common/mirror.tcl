# MIRRORING IN A FIXED ORDER
# OpenROAD's optimize_mirroring (as read in its source) keeps its net boxes in a hash map keyed by
# the nets' addresses, and sorts them by half-perimeter with an unstable sort. Nets of equal
# length therefore come in the order in which the allocator happened to place them, and the
# greedy pass that follows mirrors a different set from one run to the next. The top's placement
# repair gave 11,273 and 11,272 mirrored cells from the same database at the same thread count
# (release_4 and release_5), and the two placements then went different ways.
#
# This pass makes the same decisions as that command, in an order that depends only on the
# database: nets by decreasing half-perimeter, equal ones in the order of their ids. Candidates
# are the movable core cells with a pin on the edge of a net's box, taken once each in that order.
# A candidate is mirrored about its vertical axis and kept so unless the summed box of its nets
# grows. Supply nets, special nets and nets with more than 100 instance pins are left out, as in
# the command. Unlike the command, it does not check LEF58 cell edge spacing (the kit's cells
# have none); check_placement follows it in each stage.

proc mirror_for_wirelength {{max_pins 100}} {
    set block [ord::get_db_block]
    array unset ::mirror_box
    set order {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] > $max_pins} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box xMin] > [$box xMax]} {
            continue
        }
        set id [$net getId]
        set ::mirror_box($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend order [list $net [expr {[$box dx] + [$box dy]}] $id]
    }
    # lsort is stable, and getNets gives the nets in id order.
    set order [lsort -integer -decreasing -index 1 $order]

    set candidates {}
    array set taken {}
    foreach entry $order {
        lassign $entry net length id
        lassign $::mirror_box($id) x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_id [$inst getId]
            if {[info exists taken($inst_id)] || ![$inst isCore]} {
                continue
            }
            if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                continue
            }
            if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
                set taken($inst_id) 1
                lappend candidates $inst
            }
        }
    }

    array set flip {R0 MY MY R0 MX R180 R180 MX}
    set before_total [mirror_total_length]
    set mirrored 0
    set refused 0
    foreach inst $candidates {
        set orient [$inst getOrient]
        if {![info exists flip($orient)]} {
            incr refused
            continue
        }
        set ids {}
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            set id [$net getId]
            if {![info exists ::mirror_box($id)]} {
                continue
            }
            lappend ids $id
            dict set nets $id $net
        }
        set before 0
        foreach id $ids {
            incr before [mirror_box_length $::mirror_box($id)]
        }
        $inst setLocationOrient $flip($orient)
        set new {}
        dict for {id net} $nets {
            set box [$net getTermBBox]
            dict set new $id [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set after 0
        foreach id $ids {
            incr after [mirror_box_length [dict get $new $id]]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            dict for {id box} $new {
                set ::mirror_box($id) $box
            }
            incr mirrored
        }
    }
    set after_total [mirror_total_length]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "MIRROR %d candidates, %d mirrored, %d in other orientations left, HPWL of the\
        considered nets %.1f um before, %.1f um after" [llength $candidates] $mirrored $refused \
        [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]
    array unset ::mirror_box
}

proc mirror_box_length {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc mirror_total_length {} {
    set total 0
    foreach id [array names ::mirror_box] {
        incr total [mirror_box_length $::mirror_box($id)]
    }
    return $total
}
