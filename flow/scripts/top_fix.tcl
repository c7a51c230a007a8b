source flow/scripts/top_open.tcl
source flow/scripts/eco_route.tcl
open_stage detail_route
foreach corner $repair_corners {
    read_spef -corner $corner $out/fix_extracted.spef
}

set block [ord::get_db_block]

proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# nets and cells as routed, so that only what changes is routed again
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set routed_pins [$net getName] [pin_names $net]
    }
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The last misses are closed on the extracted routing: slews that grew past the limit on the long nets
# into the partition pin buffers, and the setup of top input paths, which flat timing reads about
# 10 ps worse than the top alone because the partitions' registers are timed from their netlists.
set fix_setup_margin 20.0
set fix_slew_margin 10
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $fix_slew_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $fix_setup_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $fix_setup_margin
set_case_analysis 0 [get_ports scan_en]

# the cells that kept their master stay where they are, and only new and resized cells are legalized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] &&
        [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed or whose cells moved or changed size lose their wires and are routed again
set stale [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set stale [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [pin_names $net]} {
        dict set stale $name 1
    }
}
set rerouted 0
foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $out/fix_congestion.rpt
eco_detailed_route

set report [open $out/fix_report.txt w]
puts $report "cells added or changed $changed, nets routed again $rerouted"
close $report
puts [exec cat $out/fix_report.txt]

write_stage fix
