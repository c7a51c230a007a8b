# detailed routing of a patched database. The router can stop on a pin without an access point
# (DRT-1231) on a net that the patch never touched, and it goes through once that net's wires are
# destroyed as well, so each such net is cleared and the routing run again.
proc eco_detailed_route {} {
    global out
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeFileBegin $out/eco_route_$attempt.log
        set failed [catch {detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            return
        }
        set handle [open $out/eco_route_$attempt.log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {![llength $pins]} {
            error $message
        }
        foreach {line pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> name terminal
            set net [[[[ord::get_db_block] findInst $name] findITerm $terminal] getNet]
            puts "routing again without the wires of [$net getName], which reaches $pin"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "detailed routing still stops on pins without access after three attempts"
}
