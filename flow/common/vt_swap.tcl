# VT SWAPS
# LVT and SLVT cells share their footprints and pins, so a swap between the two changes neither
# placement nor routing. Sourced by the repair after routing and by the finish.
proc twin {master from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" name]} {
        return ""
    }
    return [expr {[llength [get_lib_cells -quiet */$name]] > 0 ? $name : ""}]
}

proc swap {inst name} {
    replace_cell $inst [lindex [get_lib_cells */$name] 0]
}

# The data cells' output pins among the given pins, named in path order, each cell once. A
# property read can update the timing graph, which frees its paths, so the caller reads a path's
# pins out as names before it asks for this.
proc path_cells {pin_names} {
    set cells [dict create]
    foreach name $pin_names {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"
                || [llength [get_property $pin clocks]] > 0} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] $pin
    }
    return $cells
}
