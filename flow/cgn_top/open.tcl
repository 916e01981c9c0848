set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir common libraries.tcl]
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# The banks' own views join the kit's, once they are written. Until then the banks are abstracts
# with no timing, and the paths into and out of them go unchecked.
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $lib_files($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
    if {$::env(BANK_LIBS) ne ""} {
        read_liberty -corner $corner [file join $::env(BANK_DIR) cgn_bank_$corner.lib]
    }
}

# DESIGN
read_db $::env(INPUT_DB)
source [file join $platform_dir setRC.tcl]
source [file join $flow_dir common rc.tcl]

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). These are
# the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
