source flow/scripts/open_corners.tcl
source flow/scripts/eco_route.tcl
set clock_tree_built 1
open_stage detail_route
set_thread_count $route_threads

# the router's checker run afresh over the die, as sign-off runs it, can find a marker that the last
# iteration passed, so the nets of each marker lose their wires and are routed again. Over the whole die
# the checker takes 24 GB, so it runs on windows of 25 um that overlap by 1 um. On a window it also
# reports markers in lines across the window that depend on where the checked box begins (491 markers
# on run 019's database, where sign-off's check of the whole die found one): a box of 3 um around such a
# marker shows nothing, a box of 4 um or more can show it again, and a box of 3 um around the real one
# shows it. So each marker of the windows is checked again in a box that reaches 3 um past it, and only
# the markers found again count.

# markers of a checker report: a list of {type nets layer x1 y1 x2 y2}
proc read_markers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set markers {}
    set type ""
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> found]} {
            set type [string trim $found]
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                      -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $nets $layer $x1 $y1 $x2 $y2]
        } elseif {[string trim $line] ne ""} {
            error "route check: unparsed line in $file: $line"
        }
    }
    return $markers
}

proc window_markers {report} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {25 * $units}]
    set overlap $units
    set markers {}
    set window 0
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
            set box [list [expr {max($x - $overlap, [$die xMin])}] [expr {max($y - $overlap, [$die yMin])}] \
                [expr {min($x + $step + $overlap, [$die xMax])}] [expr {min($y + $step + $overlap, [$die yMax])}]]
            drt::check_drc -box $box -output_file $report.$window -marker_name flow
            lappend markers {*}[read_markers $report.$window]
            incr window
        }
    }
    return $markers
}

# the markers of the windows again, in groups of at most 0.5 um a side, each group checked in its box
# grown by 3 um; a marker found there counts when it lies within the group's box
proc confirmed_markers {markers report} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set left [lsort -real -index 3 [lsort -real -index 4 $markers]]
    set confirmed {}
    set group 0
    while {[llength $left]} {
        lassign [lindex $left 0] type nets layer gx1 gy1 gx2 gy2
        set rest {}
        foreach marker [lrange $left 1 end] {
            lassign $marker type nets layer x1 y1 x2 y2
            set nx1 [expr {min($gx1, $x1)}]
            set ny1 [expr {min($gy1, $y1)}]
            set nx2 [expr {max($gx2, $x2)}]
            set ny2 [expr {max($gy2, $y2)}]
            if {$nx2 - $nx1 <= 0.5 && $ny2 - $ny1 <= 0.5} {
                lassign [list $nx1 $ny1 $nx2 $ny2] gx1 gy1 gx2 gy2
            } else {
                lappend rest $marker
            }
        }
        set left $rest
        set box [list [expr {max(round(($gx1 - 3.0) * $units), [$die xMin])}] \
            [expr {max(round(($gy1 - 3.0) * $units), [$die yMin])}] \
            [expr {min(round(($gx2 + 3.0) * $units), [$die xMax])}] \
            [expr {min(round(($gy2 + 3.0) * $units), [$die yMax])}]]
        drt::check_drc -box $box -output_file $report.$group -marker_name confirm
        foreach marker [read_markers $report.$group] {
            lassign $marker type nets layer x1 y1 x2 y2
            if {$x1 >= $gx1 - 0.01 && $y1 >= $gy1 - 0.01 && $x2 <= $gx2 + 0.01 && $y2 <= $gy2 + 0.01} {
                lappend confirmed $marker
            }
        }
        incr group
    }
    puts "route check: [llength $markers] markers of the windows checked again in $group boxes,\
        [llength $confirmed] found again"
    return [lsort -unique $confirmed]
}

proc check_routing {report} {
    set confirmed [confirmed_markers [window_markers $report] $report.confirm]
    set handle [open $report w]
    foreach marker $confirmed {
        lassign $marker type nets layer x1 y1 x2 y2
        puts $handle "$type on $layer at ($x1, $y1) - ($x2, $y2): $nets"
    }
    close $handle
    set nets {}
    foreach marker $confirmed {
        lappend nets {*}[lindex $marker 1]
    }
    return [lsort -unique $nets]
}

if {[info exists ::env(ROUTE_CHECK_PROCS_ONLY)]} {
    return
}
set nets [check_routing $out/route_check.rpt]
puts "router's check: [llength $nets] nets in markers: $nets"
if {[llength $nets]} {
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    eco_detailed_route
    # the check is not run again here, since it costs about 20 minutes: sign-off's check judges the result
    puts "router's check: [llength $nets] nets routed again, not checked again"
}
check_antennas -report_file $out/route_check_antennas.txt

write_stage detail_route
