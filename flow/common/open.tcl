set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir common libraries.tcl]
set_thread_count 6
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# A timing view is written with one corner loaded, so the session takes the list from CORNERS.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
# The typical-only macro views are read once per corner, which STA-1140 reports harmlessly.
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $lib_files($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
read_db $::env(INPUT_DB)
