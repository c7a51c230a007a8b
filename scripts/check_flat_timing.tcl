source flow/platform.cfg.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}
file mkdir $out

# both levels, linked as one design
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pud_top
foreach part $partitions {
    set cell [get_cells -quiet $part]
    if {$cell eq "" || [get_property $cell ref_name] ne "pud_part" || ![llength [get_cells -quiet $part/*]]} {
        error "$part is not linked to the netlist of pud_part"
    }
}

# constraints of the top, with the clock tree built
set MODE $mode
set clock_tree_built 1
proc read_constraints {} {
    global mode
    uplevel #0 {read_sdc flow/pud_top.sdc}

    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the case moves from
    # the port to the scan flops' SE pins, and the clock gates see scan_en free and pass the clock
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
        if {![llength $scan_enables]} {
            error "no scan flop found"
        }
        set_case_analysis 1 $scan_enables

        # the SDC took the mean clock arrival with the gated registers unclocked, so the shift budgets
        # (4000 ps late, 0 early at every port) are set again against the mean of all registers
        set outside [at_mean_arrival clk]
        set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
        set_input_delay {*}$outside -max 4000 $inputs
        set_input_delay {*}$outside -min 0 $inputs
        set_output_delay {*}$outside -max 4000 [all_outputs]
        set_output_delay {*}$outside -min 0 [all_outputs]
    }
}

# the SDC sets port loads, so the parasitics are read after it. It also picks the register that the port
# budgets count from when it is read, which needs the wires of the clock tree, so it is read once more.
read_constraints
read_spef $::env(TOP_SPEF)
foreach part $partitions {
    read_spef -path $part $::env(PART_SPEF)
}
read_constraints
set reference [dict get [at_mean_arrival clk] -reference_pin]
puts [format "FLAT REFERENCE %s %s %s mean clock arrival %.2f ps" $mode $corner [get_full_name $reference] \
    [mean_clock_arrival clk]]

# every loaded net must be annotated; an unloaded driver (a dummy load of the clock tree, say) has no net in the SPEF
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
puts $report
set missing 0
set partial -1
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
    } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name is not in the design"
        }
        set others 0
        if {$net ni {"" NULL}} {
            set pins [llength [get_pins -quiet -of_objects $net]]
            set others [expr {$pins + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        if {$others > 0} {
            puts "unannotated loaded net at $name"
            incr missing
        }
    } elseif {$section eq "partial" && [regexp {^\s+\S+$} $line]} {
        puts "partly annotated net at [string trim $line]"
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in the annotation report: $line"
    }
}
if {$partial < 0} {
    error "the annotation report has no count of partially annotated drivers"
}
puts "FLAT ANNOTATION $mode $corner unannotated $missing partial $partial"

# slack across both levels
set limit 1e20
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > $limit || abs($hold) > $limit} {
    error "no constrained path in the design"
}

# Release 1.1's spare flops (flow/scripts/lp_spares.tcl) take clock and data from a tie cell and drive
# nothing, so their clock pins are the only register pins that may stand unclocked. Each one is checked:
# named as a spare cell, its clock on a net driven by one TIELO cell, and no output with a load. Release
# 1.0 has no spare cells, so this leaves its report as it was.
proc spare_flop_clock {name} {
    if {![regexp {^(.*/)?spare_\d+_\d+/CLK$} $name]} {
        return 0
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || $net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        return 0
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set loaded [get_nets -quiet -of_objects $output]
        if {$loaded ne "" && [llength [get_pins -quiet -of_objects $loaded -filter "direction == input"]]} {
            return 0
        }
    }
    return 1
}
proc without_spare_clocks {report} {
    set kept {}
    set spares 0
    set section ""
    foreach line [concat [split [string trim $report] \n] {{Warning: end.}}] {
        if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what] || $line eq "Warning: end."} {
            if {$section ne ""} {
                lassign $section header listed pins
                if {$listed != [llength $pins]} {
                    error "check_setup lists [llength $pins] pins under '$header'"
                }
                set others $pins
                if {[string match "*unclocked register/latch pin*" $header]} {
                    set others {}
                    foreach pin $pins {
                        if {![spare_flop_clock $pin]} {
                            lappend others $pin
                        }
                    }
                    incr spares [expr {[llength $pins] - [llength $others]}]
                }
                if {[llength $others]} {
                    lappend kept $header {*}[lmap pin $others {string cat "  " $pin}]
                }
            }
            set section [expr {$line eq "Warning: end." ? "" : [list $line $count {}]}]
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
            lset section 2 [concat [lindex $section 2] [list $pin]]
        } elseif {[string trim $line] ne ""} {
            lappend kept $line
        }
    }
    puts "FLAT SPARE CLOCKS $::mode $::corner $spares spare flops' clock pins tied low, left out of check_setup"
    return [join $kept \n]
}

# every endpoint timed in both modes, and every SI in shift mode
sta::with_output_to_variable unconstrained {check_setup -verbose}
set unconstrained [without_spare_clocks $unconstrained]
set scan_inputs [regexp -all -line {^\s+\S+/SI$} $unconstrained]
set lines [llength [split [string trim $unconstrained] \n]]
puts "FLAT CHECK_SETUP $mode $corner $lines lines, untimed SI pins $scan_inputs"
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup is not clean"
}
if {$scan_inputs} {
    error "$scan_inputs scan inputs (SI) have no timed path in $mode mode"
}

# paths into the partitions
set crossing {}
set entry [get_pins [dict get {func u_part*/in_* shift u_part*/scan_in*} $mode]]
foreach side {max min} {
    set paths [find_timing_paths -through $entry -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path crosses into a partition"
    }
    lappend crossing [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 20 -fields $fields -digits 1 > $out/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 20 -fields $fields -digits 1 > $out/hold_${mode}_${corner}.rpt
puts [format "FLAT SLACK %s %s setup %.1f hold %.1f crossing_setup %.1f crossing_hold %.1f" \
    $mode $corner $setup $hold {*}$crossing]

# clock arrival at the registers on partition port paths, for the skew target; the SRAM clock pins are
# no registers here, as in the sign-off command's own figures
if {[info exists ::env(ARRIVALS)]} {
    set arrivals {}
    set macros {fakeram7_256x32 fakeregfile_32x46}
    dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
        dict set arrivals [get_full_name $pin] [expr {1e12 * [lindex $corners 1]}]
    }
    set table [open $::env(ARRIVALS) w]
    set count [dict size $arrivals]
    puts $table "mean\t[expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]\t$count"
    foreach part $partitions {
        foreach pin [get_pins $part/*] {
            set port [get_name $pin]
            if {![regexp {^(in_|pt_|rst_n)} $port]} continue
            set outward [expr {[get_property $pin direction] eq "output"}]
            set sources [get_fanin -to $pin -flat -startpoints_only]
            set sinks {}
            foreach end [get_fanout -from $pin -flat -endpoints_only] {
                foreach clock [get_pins -of_objects [get_cells -of_objects $end]] {
                    if {[dict exists $arrivals [get_full_name $clock]]} {
                        lappend sinks $clock
                    }
                }
            }
            if {![llength $sources] || ![llength $sinks]} {
                error "[get_full_name $pin] has no register on one side"
            }
            set sides [expr {$outward ? {part top} : {top part}}]
            foreach side $sides group [list $sources $sinks] {
                foreach clock $group {
                    set name [get_full_name $clock]
                    if {![dict exists $arrivals $name]} {
                        error "[get_full_name $pin] starts at $name, which is not a register clock pin"
                    }
                    puts $table "$part\t$side\t$port\t$name\t[dict get $arrivals $name]"
                }
            }
        }
    }
    close $table
}
