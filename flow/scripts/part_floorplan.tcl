source flow/scripts/open.tcl

read_lef $tech_lef
foreach lef [concat [cell_lefs] $macro_lefs $block_lefs] {
    read_lef $lef
}
read_verilog $out/synth.v
link_design $design
set MODE func
read_sdc $sdc_file

# cell area as it will stand after the scan swap
set cell_area 0.0
set swap_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set swap_area [expr {$swap_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# the frozen outline, on whole sites and rows inside the core margin
set site_width 0.054
set row_height 0.270
lassign $die_size die_width die_height
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
if {abs($die_height / $die_width - $aspect_ratio) > 0.01} {
    error [format "outline %.3f x %.3f um is not of aspect %.2f" $die_width $die_height $aspect_ratio]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $swap_area + $macro_area) / ($core_width * $core_height)}]
set report [open $out/floorplan_report.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.1f um2, scan swap %+.1f um2, macros %.1f um2" $cell_area $swap_area $macro_area]
puts $report [format "utilization with scan flops %.1f%%" [expr {100 * $utilization}]]
close $report
puts [exec cat $out/floorplan_report.txt]

write_stage floorplan
