source flow/scripts/open_corners.tcl
open_stage stitch

set block [ord::get_db_block]

# the builder gives macros a tree of their own, clocked well apart from the flops, so their clock pins
# leave the net for the build and join the register tree after it. A macro behind a clock gate of its
# own leaves with it, and the gate stays on the tree as a sink.
set detached {}
set gated {}
foreach inst [macro_insts] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        set macro_only 1
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} { set macro_only 0 }
        }
        if {[string match ICG* [[$driver getMaster] getName]] && $macro_only} {
            dict lappend gated $driver [list $iterm $inst]
        } else {
            dict lappend detached $inst [list $iterm $net]
        }
        $iterm disconnect
    }
}

# the builder's dummy loads balance leaf nets with cells that only switch, a quarter of release 1.0's clock
# cells, so the tree is built without them
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load

# each macro gets a leaf buffer of its own beside its clock pins, fed like the nearest leaf buffer of its
# net's tree, because a macro clock pin loads a leaf net as much as twenty flops do
set index 0
dict for {inst pins} $detached {
    set root [lindex $pins 0 1]
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set flops 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[string match SDFH* $master]} {
                incr flops
            }
        }
        if {$flops && $net ne $root} { lappend leaves [[$net getFirstOutput] getInst] }
    }
    if {![llength $leaves]} {
        error "no register tree below [$root getName] for [$inst getName]"
    }

    set pin_box [[lindex $pins 0 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    set leaf [lindex $best 1]

    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set clock_net [odb::dbNet_create $block clknet_macro_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach entry $pins {
        [lindex $entry 0] connect $clock_net
    }
    puts [format "%s on clkbuf_macro_%d, beside %s at %.1f um" [$inst getName] $index [$leaf getName] \
        [microns [lindex $best 0]]]
    incr index
}

# each gated macro gets its gate and a leaf buffer beside its clock pins, first on the leaf net that the
# builder gave the gate
# the timing graph must be up to date before a clock arrival is read off it
proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}
set index 0
set gated_buffers {}
dict for {gate pins} $gated {
    set macro [lindex $pins 0 1]
    set pin_box [[lindex $pins 0 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaf [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    $gate setLocation $pin_x $pin_y

    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_gated_macro_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    set clock_net [odb::dbNet_create $block clknet_gated_macro_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach entry $pins {
        [lindex $entry 0] connect $clock_net
    }
    dict set gated_buffers $gate [list $macro [lindex $pins 0 0] $pin_x $pin_y]
    incr index
}

# the gate and its buffer delay the macro's clock, so each gate moves to the net of the free tree whose
# arrival is earlier than the registers' mean by that delay, each um to its driver counting as half a ps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk SS]
# candidates are the nets of the free tree, from the clock port through buffers alone, less the new leaves
set tree_nets {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match clkbuf_gated_macro_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        lassign [$inst getLocation] x y
        lappend tree_nets [list $output $x $y [$inst getName]/Y]
    }
}
set report [open $out/cts_gated_macros.txt w]
set taps {}
set wire_cost 0.5
dict for {gate entry} $gated_buffers {
    lassign $entry macro macro_pin pin_x pin_y
    set gate_name [$gate getName]
    set macro_pin_name [$macro getName]/[[$macro_pin getMTerm] getName]
    set delay [expr {[pin_arrival $macro_pin_name SS] - [pin_arrival $gate_name/CLK SS]}]
    set target [expr {$mean - $delay}]
    set best {}
    foreach candidate $tree_nets {
        lassign $candidate net x y output
        set arrival [pin_arrival $output SS]
        set cost [expr {abs($arrival - $target) + $wire_cost * [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    if {![llength $best]} {
        error "no net of the free tree for [$macro getName]"
    }
    dict set taps $gate [lindex $best 1]
    puts $report [format "%s behind %s: gate and buffer %.1f ps, tap %s at %.1f ps for %.1f ps" [$macro getName] \
        $gate_name $delay [[lindex $best 1] getName] [lindex $best 2] $target]
}
close $report

# the taps move only once every arrival has been read
dict for {gate tap} $taps {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
}
puts [exec cat $out/cts_gated_macros.txt]
estimate_parasitics -placement
repair_clock_nets

# port budgets follow the tree from here on
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# a scan input's hold path runs from the flop before it in the chain, and its hold buffers switch with that
# flop's functional data, so scan inputs are held to the smaller margin that shift mode needs and the rest to
# the functional one
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -setup_margin $repair_setup_margin -hold_margin $functional_hold_margin
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/scripts/report.tcl
report_stage cts

# tree and slack at each corner, and the clock at each macro against the registers' mean arrival
sta::worst_slack_cmd max
foreach corner $repair_corners {
    sta::redirect_file_begin $out/cts_clock_$corner.txt
    set mean [mean_clock_arrival clk $corner]
    puts [format "mean register arrival %.1f ps" $mean]
    foreach inst [macro_insts] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_clock]} continue
            set name [get_full_name $pin]
            puts [format "%s %.1f ps, %+.1f ps from the mean" $name [pin_arrival $name $corner] \
                [expr {[pin_arrival $name $corner] - $mean}]]
        }
    }
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
    sta::redirect_file_end
}

write_stage cts
