source flow/scripts/open_corners.tcl
source flow/scripts/eco_route.tcl
set clock_tree_built 1
open_stage global_route
set_thread_count $route_threads

detailed_route -output_drc $out/detail_route_drc.rpt -verbose 1

# the router's checker run afresh over the die, as sign-off runs it, can find a marker that the last
# iteration passed, so the nets of each marker lose their wires and are routed again
proc check_routing {report} {
    set die [[ord::get_db_block] getDieArea]
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report -marker_name flow
    set handle [open $report]
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { set name }]]
    close $handle
    return $nets
}
set nets [check_routing $out/detail_route_check.rpt]
puts "router's check: [llength $nets] nets in markers"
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
    puts "router's check after routing [llength $nets] nets again: [llength [check_routing $out/detail_route_check_2.rpt]] nets in markers"
}
check_antennas -report_file $out/detail_route_antennas.txt

write_stage detail_route
