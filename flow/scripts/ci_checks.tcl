source flow/scripts/open.tcl
read_db $out/global_place.odb
source $platform_dir/setRC.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# every constraint must match something, in both modes
foreach MODE {func shift} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} { fail "sdc $MODE: $line" }
    }
}

# Release 1.1's spare flops take clock and data from a tie cell and drive nothing, so their clock pins are
# the only register pins that may stand unclocked. Each one is checked: named as a spare cell, its clock on
# a net driven by one TIELO cell, and no output with a load.
proc spare_flop_clock {block name} {
    if {![regexp {^(spare_\d+_\d+)/CLK$} $name -> inst_name]} { return 0 }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} { return 0 }
    set driver [[[lindex $drivers 0] getInst] getMaster]
    if {![string match TIELO* [$driver getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

proc unclocked {section} {
    lassign $section count listed kept
    if {$listed != $count} { fail "check_setup: $count unclocked register pins, $listed listed" }
    foreach pin $kept { fail "check_setup: unclocked $pin" }
}

# every endpoint must be constrained in functional mode
set MODE func
read_sdc $sdc_file
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set messages [utl::teeStringEnd]
set spare_clocks 0
set section ""
foreach line [split $messages \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set section [list $count 0 {}]
        continue
    }
    if {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        lset section 1 [expr {[lindex $section 1] + 1}]
        if {[spare_flop_clock [ord::get_db_block] $pin]} {
            incr spare_clocks
        } else {
            lset section 2 [concat [lindex $section 2] [list $pin]]
        }
        continue
    }
    if {$section ne ""} {
        unclocked $section
        set section ""
    }
    fail "check_setup: $line"
}
if {$section ne ""} {
    unclocked $section
}
puts "spare flop clock pins left out of check_setup: $spare_clocks"

# macros: placed, on the site grid with their pins on track, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_insts]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { fail "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_width} {
        fail "macro $name is off the site grid"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        lassign [$tracks getGridPatternY 0] origin count step
        if {[$inst getOrient] ni {R0 MY} || ([$box yMin] + ([$shape yMin] + [$shape yMax]) / 2 - $origin) % $step} {
            fail "macro $name has pin [$mterm getName] off the [$layer getName] tracks"
        }
        break
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# supplies: every supply pin on its net, and each net's grid reaching every cell once the cells stand in rows
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
detailed_placement
if {[catch {check_placement} message]} { fail "placement: $message" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" }
}

if {[llength $failures]} {
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
