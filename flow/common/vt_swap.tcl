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

# The data cells' output pins on the paths to the given endpoints, each cell once.
proc path_cells {path_ends} {
    set cells [dict create]
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            set pin [get_pins -quiet [get_full_name $pin]]
            if {$pin eq "" || [get_property $pin direction] ne "output"
                    || [llength [get_property $pin clocks]] > 0} {
                continue
            }
            dict set cells [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    return $cells
}
