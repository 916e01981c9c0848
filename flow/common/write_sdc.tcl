set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir common libraries.tcl]
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# The hand-off's three corners are loaded together, so that the register nearest the mean clock
# arrival is one register for all of them.
set corners {slow typical fast}
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    set libs [concat $lib_files($corner) $macro_libs]
    if {$::env(BANK_DIR) ne ""} {
        lappend libs [file join $::env(BANK_DIR) cgn_bank_$corner.lib]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
read_db $::env(INPUT_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# CONSTRAINTS
# One mode a session. read_sdc lays a second file over the first rather than replacing it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "REFERENCE $clock $pin"
}
