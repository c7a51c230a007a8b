# The routed top timed with a given set of partition timing views, in functional mode at one corner: worst
# setup and hold, and the worst setup and hold of paths that leave a partition's outputs.
# env: OUT (the top's build folder), PART_LIBS (folder with pud_part_CORNER.lib), CORNER
set corner $::env(CORNER)
source flow/platform.cfg.tcl
source flow/pud_top.cfg.tcl
set out $::env(OUT)
set_thread_count 4
foreach lib [concat [cell_libs $corner] $macro_libs [list $::env(PART_LIBS)/pud_part_$corner.lib]] {
    read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef
set MODE func
set clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output && name =~ pt_*"]
foreach side {max min} {
    set path [find_timing_paths -through $outputs -path_delay $side -group_path_count 1]
    puts [format "TOP %s %s worst %s through partition outputs %.2f ps from %s" $corner $::env(PART_LIBS) \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
