# release 1.0's top stages read the settings of pud_top by name; the first such read takes the settings
# of the level being built instead, which read pud_top's in turn
rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {$file eq "flow/pud_top.cfg.tcl" && ![info exists ::level_settings]} {
        set ::level_settings flow/$::env(LEVEL).cfg.tcl
        set file $::level_settings
    }
    uplevel 1 [list tcl_source {*}[lrange $args 0 end-1] $file]
}

# Once the tree is built, the SDC counts the port budgets from the register whose clock arrival is
# nearest the mean, and picks that register when it is read. The stages read the SDC right after the
# database, before any parasitics, so the pick was made on clocks without wires: on run 020's top the mean
# read 321.98 ps at SS against 425.86 ps with the extraction, and every port path moved by 22 ps against
# sign-off, which reads the parasitics first. So the SDC is read again after each estimate of the
# parasitics, and once the extraction of every corner is in.
rename estimate_parasitics tcl_estimate_parasitics
proc estimate_parasitics {args} {
    uplevel 1 [list tcl_estimate_parasitics {*}$args]
    lp_read_sdc_again "estimate_parasitics $args"
}

rename read_spef tcl_read_spef
set lp_spef_corners {}
proc read_spef {args} {
    uplevel 1 [list tcl_read_spef {*}$args]
    set at [lsearch -exact $args -corner]
    if {$at >= 0} {
        lappend ::lp_spef_corners [lindex $args $at+1]
    }
    foreach corner $::repair_corners {
        if {$corner ni $::lp_spef_corners} return
    }
    set ::lp_spef_corners {}
    lp_read_sdc_again "the extraction of [join $::repair_corners { and }]"
}

# The SDC sets scan_en by case analysis, and a stage lifts or changes that case to repair scan_en's own net
# or shift mode's hold paths. Reading the SDC again in between put the case back, so in run 021 the tree
# stage's repair of scan_en's net saw a constant and left its 3,521 loads on the port (sign-off: 3,530 pins
# over the slew limit). The stage's own case settings are therefore kept and applied again after each read.
set lp_case_settings [dict create]
set lp_reading_sdc 0
rename set_case_analysis tcl_set_case_analysis
proc set_case_analysis {value objects} {
    if {!$::lp_reading_sdc} {
        foreach object $objects {
            dict set ::lp_case_settings [get_full_name $object] [list set $value]
        }
    }
    uplevel 1 [list tcl_set_case_analysis $value $objects]
}
rename unset_case_analysis tcl_unset_case_analysis
proc unset_case_analysis {objects} {
    if {!$::lp_reading_sdc} {
        foreach object $objects {
            dict set ::lp_case_settings [get_full_name $object] [list unset]
        }
    }
    uplevel 1 [list tcl_unset_case_analysis $objects]
}

proc lp_read_sdc_again {after} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    set ::lp_reading_sdc 1
    set failed [catch {uplevel #0 [list read_sdc $::sdc_file]} message options]
    set ::lp_reading_sdc 0
    if {$failed} {
        return -options $options $message
    }
    dict for {name setting} $::lp_case_settings {
        set object [get_ports -quiet $name]
        if {![llength $object]} {
            set object [get_pins $name]
        }
        if {[lindex $setting 0] eq "unset"} {
            tcl_unset_case_analysis $object
        } else {
            tcl_set_case_analysis [lindex $setting 1] $object
        }
        puts "case analysis of $name kept as the stage set it: $setting"
    }
    foreach corner $::repair_corners {
        puts [format "port budgets counted again after %s: mean clock arrival at %s %.2f ps" $after $corner \
            [mean_clock_arrival clk $corner]]
    }
}

source $::env(STAGE_SCRIPT)
