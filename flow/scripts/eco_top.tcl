set corner SS
source flow/platform.cfg.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/scripts/eco_route.tcl
set out $::env(OUT)
set_thread_count 4

# the placement stands only while the partition's abstract, its obstructions aside, is the frozen one
proc abstract {path} {
    set handle [open $path]
    set kept {}
    set inside 0
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        }
        if {!$inside} {
            lappend kept $line
        }
        if {$inside && [string trim $line] eq "END"} {
            set inside 0
        }
    }
    close $handle
    return [join $kept \n]
}
if {[abstract $frozen_block_lef] ne [abstract [lindex $block_lefs 0]]} {
    error "the abstract [lindex $block_lefs 0] differs from $frozen_block_lef in outline or pins"
}

# setup at SS and hold at SS and FF, with the patched partition's views
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [concat [cell_libs $corner] $macro_libs [block_views $corner]] {
        read_liberty -corner $corner $lib
    }
}

# the frozen routed top with its own extraction
read_db $frozen_dir/final.odb
set clock_tree_built 1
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

proc note {text} {
    set handle [open $::out/eco_report.txt a]
    puts $handle $text
    close $handle
    puts $text
}

# worst slack and total negative slack of each corner and check, in ps
proc corner_slacks {} {
    set slacks {}
    foreach corner $::repair_corners {
        foreach {check side} {setup max hold min} {
            # a path end lives only until the next search, so its figures are read at once
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0]
            set slack [sta::time_sta_ui [$worst slack]]
            set endpoint [get_full_name [$worst pin]]
            set total 0.0
            foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -slack_max 0] {
                set total [expr {$total + [$end slack]}]
            }
            dict set slacks "$corner $check" [list $slack [sta::time_sta_ui $total] $endpoint]
        }
    }
    return $slacks
}

proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

file delete $out/eco_report.txt
set slacks [corner_slacks]
set short {}
dict for {check figures} $slacks {
    note [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %s" $check {*}$figures]
    if {[lindex $figures 0] < $eco_repair_below} {
        lappend short $check
    }
}

# a repair round only where the patched views call for one, with every frozen cell held in place. It
# mends only what misses, so frozen paths inside the flow's margins stay as they are.
if {[llength $short]} {
    note "repair for [join $short {, }]"
    set frozen_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set frozen_pins [$net getName] [pin_names $net]
        }
    }
    remove_fillers
    set frozen_cells [dict create]
    foreach inst [$block getInsts] {
        dict set frozen_cells [$inst getName] [$inst getMaster]
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin 0

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_cells [$inst getName]] &&
                [dict get $frozen_cells [$inst getName]] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        if {![dict exists $frozen_pins [$net getName]] || [dict get $frozen_pins [$net getName]] ne [pin_names $net]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    eco_detailed_route
    set added [expr {[llength [$block getInsts]] - [dict size $frozen_cells]}]
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    note "repair: $added cells added, $rerouted nets routed again"
} else {
    note "no repair: the frozen top's netlist, placement and routing stand"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/final.v

# parasitics are the frozen top's unless the round changed the routing, and the grid, its feed points
# and the synthesized netlist are the frozen top's in every case
if {[llength $short]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/final.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $out/final.spef
    }
} else {
    file copy -force $frozen_dir/final.spef $out/final.spef
}
file copy -force $frozen_dir/power_sources.toml $out/power_sources.toml
file copy -force $frozen_dir/synth.v $out/synth.v

set handle [open $out/final_report.txt w]
dict for {check figures} [corner_slacks] {
    puts $handle [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %s" $check {*}$figures]
}
close $handle
foreach corner $repair_corners {
    report_clock_skew -scenes $corner > $out/final_skew_$corner.txt
    report_checks -scenes $corner -path_delay max -fields {fanout capacitance slew} -digits 1 > $out/final_${corner}_setup.txt
    report_checks -scenes $corner -path_delay min -fields {fanout capacitance slew} -digits 1 > $out/final_${corner}_hold.txt
}

# the top's own scan segments, traced from each scan_out port back to the last partition
set handle [open $out/scan_chains.txt w]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set flops [linsert $flops 0 [$inst getName]]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst getName] eq $scan_last_block && [[$driver getMTerm] getName] eq "scan_out\[$chain\]"} {
            break
        } else {
            error "chain $chain passes [$inst getName], which is neither a scan flop nor a buffer"
        }
    }
    puts $handle "chain $chain: $scan_last_block/scan_out\[$chain\], [llength $flops] flops, scan_out\[$chain\]"
    foreach flop $flops {
        puts $handle "  $flop"
    }
}
close $handle
puts [exec cat $out/final_report.txt]
