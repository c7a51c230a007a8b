source flow/scripts/open_corners.tcl
source flow/scripts/eco_route.tcl
set clock_tree_built 1

# the frozen routed database, timed on its own extraction
read_db $frozen_dir/final.odb
set MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $repair_corners {
    read_spef -corner $corner $frozen_dir/final.spef
}

set block [ord::get_db_block]

proc corner_slacks {} {
    set slacks {}
    foreach corner $::repair_corners {
        foreach side {max min} {
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0]
            lappend slacks [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $side] \
                [sta::time_sta_ui [$worst slack]]]
        }
    }
    return [join $slacks ", "]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# every net whose pins change keeps its frozen pin list, so that only changed nets are routed again
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

proc touch {net} {
    if {![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] [pin_names $net]
    }
}

proc note {text} {
    set handle [open $::out/eco_report.txt a]
    puts $handle $text
    close $handle
    puts $text
}

file delete $out/eco_report.txt
note "frozen: [corner_slacks]"

# scan chains as stitched, traced back from each scan_out port through the flops' SI pins and any buffers
set chains {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes [$inst getName], which is neither a scan flop nor a buffer"
        }
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        error "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend chains $flops
}

remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# patch commands, in which a net named eco_net_* is new and any other must be in the frozen database
set added {}
set new_flops {}
set clock_pins {}
set old_nets {}
set endpoints {}
set touched [dict create]

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} {
            error "no net $name in the frozen database"
        }
        set net [odb::dbNet_create $block $name]
    }
    touch $net
    return $net
}

# a flop comes in as its scan twin, as in the scan stage
proc eco_cell {name master} {
    if {[dict exists $::scan_twins $master]} {
        set master [dict get $::scan_twins $master]
        lappend ::new_flops $name
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    odb::dbInst_create [ord::get_db_block] $cell $name
    lappend ::added $name
}

proc eco_connect {name pin net} {
    [[find_inst $name] findITerm $pin] connect [eco_net $net]
}

proc eco_reconnect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net} return
        lappend ::old_nets [$old getName]
        touch $old
        $iterm disconnect
    }
    $iterm connect [eco_net $net]
    lappend ::endpoints [list $name $pin]
}

# clock pins join the tree once the cell has a place
proc eco_clock {name pin root} {
    lappend ::clock_pins [list $name $pin $root]
}

source $out/$eco_patch
set frozen_cells [expr {[llength [$block getInsts]] - [llength $added]}]

# the old cones' gates that now drive nothing, with their repair buffers
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set loaded 1
        }
    }
    if {$loaded} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# each new cell starts at the mean of the placed cells on its nets, repeated so that cells fed only by
# new cells follow them
set core [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
    foreach name $added {
        set inst [find_inst $name]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_centroid_fanout} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [center $neighbour] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {!$count} continue
        set master [$inst getMaster]
        set x [expr {min(max($x / $count - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y / $count - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach name $added {
    if {![[find_inst $name] isPlaced]} {
        error "$name shares no net with a placed cell"
    }
}

# a new load on a buffered net takes the nearest copy of the signal
set added_set [dict create]
foreach name $added {
    dict set added_set $name 1
}
foreach name $added {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match eco_net_* [$net getName]]} continue
        set copies [list $net]
        set driver [$net getFirstOutput]
        set best [list [expr {$driver eq "NULL" ? 1e12 : [distance [$driver getInst] $inst]}] $net]
        while {[llength $copies]} {
            set copies [lassign $copies copy]
            foreach load [$copy getITerms] {
                set buffer [$load getInst]
                if {![$load isInputSignal] || ![is_buffer $buffer] || [dict exists $added_set [$buffer getName]]} continue
                set output [[$buffer findITerm Y] getNet]
                lappend copies $output
                if {[distance $buffer $inst] < [lindex $best 0]} {
                    set best [list [distance $buffer $inst] $output]
                }
            }
        }
        if {[lindex $best 1] ne $net} {
            touch [lindex $best 1]
            $iterm disconnect
            $iterm connect [lindex $best 1]
        }
    }
}

# clock pins join the leaf net of the nearest flop on the same root
set roots [dict create]
proc clock_roots {net} {
    if {[dict exists $::roots [$net getName]]} {
        return [dict get $::roots [$net getName]]
    }
    set names [list [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend names {*}[clock_roots [[[$driver getInst] findITerm A] getNet]]
    }
    dict set ::roots [$net getName] $names
    return $names
}
set frozen_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added_set [$inst getName]]} {
        lappend frozen_flops $inst
    }
}
foreach entry $clock_pins {
    lassign $entry name pin root
    set inst [find_inst $name]
    set best {}
    foreach flop $frozen_flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$root ni [clock_roots $leaf]} continue
        if {![llength $best] || [distance $flop $inst] < [lindex $best 0]} {
            set best [list [distance $flop $inst] $leaf]
        }
    }
    if {![llength $best]} {
        error "no flop on the clock $root near $name"
    }
    touch [lindex $best 1]
    [$inst findITerm $pin] connect [lindex $best 1]
}

# each new flop goes into the chain just ahead of the nearest frozen flop, and takes its scan enable
foreach name $new_flops {
    set inst [find_inst $name]
    set best {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set flops [lindex $chains $chain]
        for {set position 0} {$position < [llength $flops]} {incr position} {
            set flop [lindex $flops $position]
            if {[dict exists $added_set [$flop getName]]} continue
            set gap [distance $flop $inst]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $chain $position]
            }
        }
    }
    lassign $best gap chain position
    set next [lindex $chains $chain $position]
    set link [[$next findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set enable [[$next findITerm SE] getNet]
    foreach net [list $link $output $enable] {
        touch $net
    }
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    [$next findITerm SI] connect $output
    [$inst findITerm SE] connect $enable
    lset chains $chain [linsert [lindex $chains $chain] $position $inst]
    lappend endpoints [list $name SI] [list [$next getName] SI]
}

# only the new cells move, and every frozen cell is held where it stands
set held [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_set [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        dict set held [$inst getName] $inst
    }
}
set start {}
foreach name $added {
    dict set start $name [center [find_inst $name]]
}
detailed_placement
dict for {name inst} $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach name $added {
    lassign [dict get $start $name] x y
    lassign [center [find_inst $name]] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}

# repair on the new cells and nets alone, with the frozen ones untouchable
set frozen_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $added_set [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}
note "patched, before repair: [corner_slacks]"
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

# hold on the patch's own endpoints gets buffers in front of the pin, because hold repair over the
# whole block would also take on frozen paths that sit inside the margin (the frozen flops refuse a
# buffer while they are untouchable, so this comes after)
proc endpoint_slack {name pin side} {
    return [get_property [sta::find_pin "$name/$pin"] [dict get {setup slack_max hold slack_min} $side]]
}
set hold_buffers 0
foreach endpoint $endpoints {
    lassign $endpoint name pin
    if {![string is double [endpoint_slack $name $pin hold]]} continue
    for {set count 0} {[endpoint_slack $name $pin hold] < $repair_hold_margin} {incr count} {
        if {$count == 8 || [endpoint_slack $name $pin setup] < $repair_setup_margin} {
            note "hold at $name/$pin stops at [endpoint_slack $name $pin hold] ps, setup is [endpoint_slack $name $pin setup] ps"
            break
        }
        set iterm [[find_inst $name] findITerm $pin]
        touch [$iterm getNet]
        lassign [center [find_inst $name]] x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin "$name/$pin"] \
            -location [list [microns $x] [microns $y]] -buffer_name eco_hold_$hold_buffers -net_name eco_net_hold_$hold_buffers
        incr hold_buffers
    }
}
set setup_worst 1e9
set hold_worst 1e9
foreach endpoint $endpoints {
    lassign $endpoint name pin
    if {![string is double [endpoint_slack $name $pin hold]]} continue
    set setup_worst [expr {min($setup_worst, [endpoint_slack $name $pin setup])}]
    set hold_worst [expr {min($hold_worst, [endpoint_slack $name $pin hold])}]
}
note "patched, after repair: [corner_slacks]"
note [format "patch endpoints: setup %.1f ps, hold %.1f ps, %d of them" $setup_worst $hold_worst [llength $endpoints]]

# repair buffers are new cells too, and legalized with the frozen cells held again
set repaired {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_set [$inst getName]] && ![dict exists $held [$inst getName]]} {
        lappend repaired $inst
    }
}
dict for {name inst} $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name inst} $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed are routed again from the global route, and new nets for the first time
set rerouted 0
set routed 0
dict for {name pins} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [pin_names $net] eq $pins} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}

# A frozen cell beside a new one can lose the router's access to its pins (DRT-1231 stopped the route on
# the partition of run 009), so the signal nets of every cell within a margin of a new cell are routed
# again as well.
set margin [expr {round($eco_neighbour_margin * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $added_set [$inst getName]] || $inst in $repaired} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $added_set [$inst getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        incr neighbours
        break
    }
}
note "cells beside the new ones whose nets are routed again: $neighbours"

foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
        incr routed
    }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

eco_detailed_route
check_antennas -report_file $out/eco_route_antennas.txt

write_stage detail_route

# chain list in the scan stage's form, for the scan shift simulation
set handle [open $out/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    puts $handle "chain $chain: scan_in\[$chain\], [llength $flops] flops, scan_out\[$chain\]"
    foreach flop $flops {
        puts $handle "  [$flop getName]"
    }
}
close $handle

note "cells: [llength $added] from the patch, [llength $repaired] from repair ($hold_buffers for hold), [llength $removed] removed of $frozen_cells"
note [format "new cells moved up to %.2f um in legalisation" [microns $moved]]
note "nets routed again: $rerouted, new nets: $routed"
note "chain lengths: [lmap flops $chains {llength $flops}]"
note "removed: $removed"
