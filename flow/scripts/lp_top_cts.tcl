source flow/scripts/top_open.tcl
open_stage stitch 0

set block [ord::get_db_block]
set clock_net [remove_port_buffers $clock_port]

# the partitions come off the net while the builder balances the registers and the clock gates'
# subtrees, and get a trunk of their own afterwards
set block_pins {}
foreach name [dict keys $partitions] {
    set pin [[$block findInst $name] findITerm $clock_port]
    $pin disconnect
    dict set block_pins $name $pin
}
# without the builder's dummy loads, which only switch
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load

# the builder's clusters in the narrow spine can leave a leaf with a few sinks far away
repair_clock_nets -max_wire_length $clock_max_wire

# a strong root at the pin, since the port is modelled with a weak driver
set port_box [[$block findBTerm $clock_port] getBBox]
set root_location [list [microns [$port_box xCenter]] [expr {[microns [$port_box yMax]] + 2.0}]]
set register_roots [lmap iterm [$clock_net getITerms] { $iterm getName }]
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $register_roots] -location $root_location \
    -buffer_name clk_root
set root_net [[[[lindex [$clock_net getITerms] 0] getInst] findITerm Y] getNet]
$root_net setSigType CLOCK

# trunk up the spine: a root between the rows, one buffer a row between its two partitions' clock pins
proc place_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}
set rows {}
dict for {name pin} $block_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend rows [lindex [dict get $partitions $name] 0] [list [microns $x] [microns $y] $pin]
}
set row_y {}
dict for {row pins} $rows {
    dict set row_y $row [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
}
set axis [expr {([lindex [dict get $rows north] 0 0] + [lindex [dict get $rows north] 1 0]) / 2}]
set trunk [place_buffer $clock_root_buffer clk_trunk_root $axis [expr {([dict get $row_y north] + [dict get $row_y south]) / 2}] \
    $root_net clk_trunk]
dict for {row pins} $rows {
    set net [place_buffer [lindex $clock_buffers 0] clk_trunk_$row $axis [dict get $row_y $row] $trunk clk_$row]
    foreach entry $pins {
        [lindex $entry 2] connect $net
    }
}
detailed_placement

# the partitions' registers see the clock between their views' shortest and longest clock tree paths
# after the pin; the trunk plus the middle of that range should match the mean arrival at the top's
# registers, and delay buffers go into whichever side is early
proc view_insertion {corner} {
    set handle [open [lindex [block_views $corner] 0]]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text]
    if {[llength $values] != 6} {
        error "no clock tree paths in the $corner view"
    }
    lassign $values - min_rise min_fall - max_rise max_fall
    return [expr {($min_rise + $min_fall + $max_rise + $max_fall) / 4}]
}
proc pin_arrival {pin corner} {
    # the arrival is read off the timing graph, which must be up to date
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}
proc balance {corner} {
    set registers [mean_clock_arrival clk $corner]
    set blocks 0.0
    foreach name [dict keys $::partitions] {
        set blocks [expr {$blocks + [pin_arrival $name/$::clock_port $corner]}]
    }
    set blocks [expr {$blocks / [dict size $::partitions] + [view_insertion $corner]}]
    return [list $registers $blocks]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [balance SS] registers blocks
set chain_loads [dict create registers $register_roots trunk clk_trunk_root/A]
set added 0
while {abs($blocks - $registers) > $clock_balance_tolerance && $added < $clock_balance_buffers} {
    set side [expr {$blocks > $registers ? "registers" : "trunk"}]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [dict get $chain_loads $side]] \
        -location $root_location -buffer_name clk_${side}_delay
    lassign [split [lindex [dict get $chain_loads $side] 0] /] load_inst load_pin
    set net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
    $net setSigType CLOCK
    dict set chain_loads $side [[[$net getFirstOutput] getInst] getName]/A
    estimate_parasitics -placement
    lassign [balance SS] registers blocks
    incr added
}
detailed_placement

# budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set report [open $out/cts_balance.txt w]
puts $report "delay buffers added $added"
foreach corner $repair_corners {
    lassign [balance $corner] registers blocks
    puts $report [format "%s: registers %.1f ps, partition pins plus view insertion %.1f ps (insertion %.1f ps)" \
        $corner $registers $blocks [view_insertion $corner]]
    foreach name [dict keys $partitions] {
        puts $report [format "  %s/%s %.1f ps" $name $clock_port [pin_arrival $name/$clock_port $corner]]
    }
}
close $report
puts [exec cat $out/cts_balance.txt]
foreach corner $repair_corners {
    report_clock_skew -scenes $corner > $out/cts_skew_$corner.txt
    report_clock_latency -scenes $corner > $out/cts_latency_$corner.txt
}

# registers on port paths are held within a few tens of ps of the mean arrival, so those on an early
# leaf get a delay buffer of their own; the late side has no such remedy and is only reported
proc port_registers {} {
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] "^($::clock_port|scan_en)\$"]
    set pins {}
    foreach end [find_timing_paths -from [get_ports $inputs] -scenes SS -group_path_count 100000] {
        lappend pins [get_full_name [$end pin]]
    }
    foreach end [find_timing_paths -to [all_outputs] -scenes SS -group_path_count 100000] {
        lappend pins [get_full_name [[[$end path] start_path] pin]]
    }
    set cells [lmap pin [lsort -unique $pins] { expr {[string first / $pin] > 0 ? [file dirname $pin] : [continue]} }]
    return [lsearch -all -inline -not [lsort -unique $cells] u_part*]
}
set report [open $out/cts_port_registers.txt w]
for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set mean [mean_clock_arrival clk SS]
    set early {}
    foreach cell [port_registers] {
        set offset [expr {[pin_arrival $cell/CLK SS] - $mean}]
        if {$offset < -$port_skew_target} {
            dict lappend early [get_full_name [get_nets -of_objects [get_pins $cell/CLK]]] $cell/CLK
            puts $report [format "round %d: %s %.1f ps from the mean" $round $cell $offset]
        }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $pins] -buffer_name clk_port_delay
    }
    estimate_parasitics -placement
}
close $report

# the spine registers that talk to a partition are held to that partition's registers, which see the
# clock at the partition's pin plus the insertion that its view gives; the tree above puts them early,
# because they stand near the trunk, so those on an early leaf get a delay buffer of their own
proc spine_registers {part} {
    set registers {}
    foreach pin [get_pins "$part/in_* $part/rst_n"] {
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            lappend registers [get_full_name [get_cells -of_objects $start]]
        }
    }
    foreach pin [get_pins $part/pt_*] {
        foreach end [get_fanout -from $pin -flat -endpoints_only] {
            lappend registers [get_full_name [get_cells -of_objects $end]]
        }
    }
    set registers [lsort -unique $registers]
    return [lmap cell $registers { expr {[llength [get_pins -quiet $cell/CLK]] ? $cell : [continue]} }]
}
# a clock gate puts its registers late by its own delay, which no delay buffer can take back, so each gate
# whose spine registers are late moves to a net of the top's free tree that arrives earlier by the middle
# of their lateness, each um to the net's driver counting as half a ps
proc register_gate {pin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}
proc free_tree_nets {} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $::clock_port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            if {[string match clk_trunk* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend found [list $output $x $y [$inst getName]/Y]
        }
    }
    return $found
}
set report [open $out/cts_spine_gates.txt w]
for {set round 0} {$round < $spine_skew_rounds} {incr round} {
    set late {}
    foreach name [dict keys $partitions] {
        set target [expr {[pin_arrival $name/$clock_port SS] + [view_insertion SS]}]
        foreach cell [spine_registers $name] {
            set gate [register_gate $cell/CLK]
            if {$gate eq ""} continue
            dict lappend late $gate [expr {[pin_arrival $cell/CLK SS] - $target}]
        }
    }
    set moves {}
    set candidates [free_tree_nets]
    dict for {gate offsets} $late {
        set lateness [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2}]
        if {$lateness <= $spine_skew_target} continue
        set want [expr {[pin_arrival [$gate getName]/CLK SS] - $lateness}]
        lassign [$gate getLocation] gate_x gate_y
        set best {}
        foreach candidate $candidates {
            lassign $candidate net x y output
            set arrival [pin_arrival $output SS]
            set cost [expr {abs($arrival - $want) + 0.5 * [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
        }
        dict set moves $gate [lindex $best 1]
        puts $report [format "round %d: %s %.1f ps late, tap %s at %.1f ps for %.1f ps" $round [$gate getName] $lateness \
            [[lindex $best 1] getName] [lindex $best 2] $want]
    }
    if {![dict size $moves]} break
    dict for {gate net} $moves {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
close $report
puts [exec cat $out/cts_spine_gates.txt]

set report [open $out/cts_spine_registers.txt w]
for {set round 0} {$round < $spine_skew_rounds} {incr round} {
    set early {}
    foreach name [dict keys $partitions] {
        set target [expr {[pin_arrival $name/$clock_port SS] + [view_insertion SS]}]
        foreach cell [spine_registers $name] {
            set offset [expr {[pin_arrival $cell/CLK SS] - $target}]
            if {$offset < -$spine_skew_target} {
                dict lappend early [get_full_name [get_nets -of_objects [get_pins $cell/CLK]]] $cell/CLK
                puts $report [format "round %d: %s %s %.1f ps from the partition's registers" $round $name $cell $offset]
            }
        }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins [lsort -unique $pins]] \
            -buffer_name clk_spine_delay
    }
    estimate_parasitics -placement
}
foreach corner $repair_corners {
    foreach name [dict keys $partitions] {
        set target [expr {[pin_arrival $name/$clock_port $corner] + [view_insertion $corner]}]
        set offsets [lmap cell [spine_registers $name] { expr {[pin_arrival $cell/CLK $corner] - $target} }]
        puts $report [format "%s %s: %d spine registers, %.1f to %.1f ps from the partition's registers" $corner $name \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
close $report
puts [exec cat $out/cts_spine_registers.txt]

# scan_en is held by case analysis in each mode, so its own net is repaired with the case lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp

# a scan input's hold path runs from the flop before it in the chain, and its hold buffers switch with that
# flop's functional data, so scan inputs are held to the smaller margin that shift mode needs and the rest to
# the functional one
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $functional_hold_margin -setup_margin $repair_setup_margin
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin

# the chains' hold paths, with scan_en high as in shift mode
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts

write_stage cts
