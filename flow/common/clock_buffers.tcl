# Clock buffers placed by script, shared by the bank's SRAM trunks and the top's distribution.

# A buffer of the given master at (x, y) in database units, driven by the net input. Its output
# net is a new clock net named after the buffer, which the procedure returns.
proc add_clock_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

# The x of a buffer just outside a macro, on the side of the given pin.
proc beside_pin {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        return [expr {[$box xMin] - 4 * $micron}]
    }
    return [expr {[$box xMax] + 3 * $micron}]
}

# Whether a clock net lies behind a clock gate, followed up through buffers and inverters.
proc behind_gate {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
