# A level's timing model at one corner written as the flow writes it, but with the final extraction read
# before the SDC, to see whether the order moves the Liberty views.
# env: LEVEL (the level's settings, pud_part or pud_top), OUT (its build folder), CORNER, DEST (folder for
# the .lib), PART_VIEWS (top: the partition views that its views stage reads)
set corner $::env(CORNER)
source flow/platform.cfg.tcl
source flow/$::env(LEVEL).cfg.tcl
set out $::env(OUT)
set dest $::env(DEST)
set_thread_count 4
file mkdir $dest

set libs [concat [cell_libs $corner] $macro_libs]
if {$design eq "pud_top"} {
    lappend libs $::env(PART_VIEWS)/pud_part_$corner.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $out/final.odb
set MODE func
set clock_tree_built 1
set timing_views 1
set order [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "spef_first"}]
if {$order eq "spef_first"} {
    read_spef $out/final.spef
}

# the top's views skip the SDC's port drivers, as flow/scripts/top_views.tcl does
if {$design eq "pud_top"} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
}
read_sdc $sdc_file
if {$design eq "pud_top"} {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
}
if {[info exists ::env(SET_RC)]} {
    source $platform_dir/setRC.tcl
}
if {$order ne "spef_first"} {
    read_spef $out/final.spef
}
if {[info exists ::env(UPDATE)]} {
    report_worst_slack -max
}
write_timing_model -library_name ${design}_$corner -cell_name $design $dest/${design}_$corner.lib
