set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "pud_top"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/platform.cfg.tcl
source flow/$design.cfg.tcl
set out $::env(OUT)
set_thread_count 4
file mkdir $out/views

# the top reads its partitions through the views that the driver names, the frozen ones or the ECO's
proc level_libs {corner} {
    set libs [concat [cell_libs $corner] $::macro_libs]
    if {$::design eq "pud_top"} {
        lappend libs $::env(PART_VIEWS)/pud_part_$corner.lib
    }
    return $libs
}

set clock_tree_built 1
if {[info exists ::env(SDC_MODE)]} {

    # one mode's constraints as written, drivers included, with the budgets' reference register chosen
    # at both corners. The SDC picks that register when it is read, so the extraction goes in first, as
    # sign-off reads it: without wires the mean clock arrival is about 100 ps early on the top and the
    # pick lands on a register some 20 ps from the real mean.
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [level_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $out/final.odb
    foreach corner $repair_corners {
        read_spef -corner $corner $out/final.spef
    }
    set MODE $::env(SDC_MODE)
    read_sdc $sdc_file
    write_sdc $out/views/${design}_$MODE.sdc

} else {

    # one corner a session, since with several loaded every view takes the slow clock-to-output
    foreach lib [level_libs $corner] {
        read_liberty $lib
    }
    read_db $out/final.odb
    read_spef $out/final.spef
    set MODE func

    # the SDC's port drivers are skipped, because write_timing_model counts a driver into every arc
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $sdc_file
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell

    # write_timing_model takes its clock-to-output arcs from the last full timing update, so timing is
    # updated with the extraction in. With the parasitics read after the SDC, the arcs were those of the
    # update that picked the budgets' register, on a clock tree without wires.
    report_worst_slack -max -digits 1
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
    }
}
