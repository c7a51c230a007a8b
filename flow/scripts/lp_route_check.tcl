source flow/scripts/open_corners.tcl
source flow/scripts/eco_route.tcl
set clock_tree_built 1
open_stage detail_route
set_thread_count $route_threads

# the router's checker run afresh over the die, as sign-off runs it, can find a marker that the last
# iteration passed, so the nets of each marker lose their wires and are routed again. Over the whole die
# the checker takes 24 GB, so it runs on windows of 25 um that overlap by 1 um.
proc check_routing {report} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {25 * $units}]
    set overlap $units
    set nets {}
    set window 0
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
            set box [list [expr {max($x - $overlap, [$die xMin])}] [expr {max($y - $overlap, [$die yMin])}] \
                [expr {min($x + $step + $overlap, [$die xMax])}] [expr {min($y + $step + $overlap, [$die yMax])}]]
            drt::check_drc -box $box -output_file $report.$window -marker_name flow
            set handle [open $report.$window]
            lappend nets {*}[lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { set name }]
            close $handle
            incr window
        }
    }
    return [lsort -unique $nets]
}
set nets [check_routing $out/route_check.rpt]
puts "router's check: [llength $nets] nets in markers: $nets"
if {[llength $nets]} {
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    eco_detailed_route
    set left [check_routing $out/route_check_again.rpt]
    puts "router's check after routing [llength $nets] nets again: [llength $left] nets in markers"
}
check_antennas -report_file $out/route_check_antennas.txt

write_stage detail_route
