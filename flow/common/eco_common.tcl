# EXTRACTED TIMING
# The platform's rules have one extraction corner, read into both timing corners. The SDC's port
# loads are timed wrongly until the SPEF is read once more after them.
proc read_extracted {stage} {
    global platform_dir
    file mkdir $::env(REPORT_DIR)
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set spef [file join $::env(REPORT_DIR) $stage.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# MODES
# read_sdc lays one mode's constraints over the other's. They come out as a fresh read gives them,
# but the timer's running worst slack and TNS keep an old slack for every endpoint that the new
# mode leaves without a check: the shift report read -3,851 ps of setup where a fresh read of the
# same database reads +6,391 ps. Every arrival is therefore computed again after a switch.
proc read_mode {sdc} {
    read_sdc $sdc
    sta::arrivals_invalid
}


# ROUTED DATABASE AND REPORTS
# The database is written ahead of extraction, which drops the router's patches.
proc finish_eco {} {
    puts "ROUTER_VIOLATIONS [drt::detailed_route_num_drvs]"
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
    write_db $::env(OUTPUT_DB)

    read_extracted 5_2_eco
    report_stage 5_2_eco
    if {[info commands report_clock_figures] ne ""} {
        report_clock_figures 5_2_eco
    }
    read_mode $::env(SHIFT_SDC_FILE)
    report_stage 5_2_eco_shift
}

# ROUTER'S NEIGHBOURS
# The nets of a router's violations and of its pins without an access point.
proc pin_net {pin} {
    set block [ord::get_db_block]
    if {[string match PIN/* $pin]} {
        set bterm [$block findBTerm [string range $pin 4 end]]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc router_neighbours {report log} {
    set nets [dict create]
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] \n] {
            if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
                foreach source $sources {
                    if {[string match net:* $source]} {
                        set net [[ord::get_db_block] findNet [string range $source 4 end]]
                        dict set nets $net 1
                    }
                }
            }
        }
        close $stream
    }
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        dict set nets [pin_net $pin] 1
    }
    return [lmap net [dict keys $nets] {
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set net
    }]
}

# NEW ROUTING SESSION
# The named nets lose their wires, and a new session routes them on the written database.
proc reroute_in_new_session {pass failed message report log} {
    set nets [router_neighbours $report $log]
    puts "ECO_ROUTE pass $pass [expr {$failed ? "stopped ($message)" : "[drt::detailed_route_num_drvs] violations"}],\
        [llength $nets] nets cleared for a new session: [lsort [lmap net $nets {$net getName}]]"
    if {[llength $nets] == 0 || $pass == 4} {
        error "the detailed router did not finish"
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::env(ECO_ROUTE_PASS) [expr {$pass + 1}]
    set ::env(INPUT_DB) [file rootname $::env(OUTPUT_DB)]_pass$::env(ECO_ROUTE_PASS).odb
    write_db $::env(INPUT_DB)
    flush stdout
    exec [info nameofexecutable] -exit -no_init [file join $::flow_dir common eco_route.tcl] \
        >@ stdout 2>@ stderr
    exit
}
