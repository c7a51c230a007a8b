# Probe of run 022 (not a flow stage): the router's checker run afresh on a saved database (DB, by default
# the top's closing stage, build/pud_top_lp/fix.odb) in a box 3 um around every STEP-th marker of a
# router report (REPORT, by default that stage's ECO route report); a marker counts as found again when the
# checker reports one on the same layer overlapping it. Run from the project root:
#   STEP=12 OUT=build/pud_top_lp LEVEL=pud_top_lp STAGE_SCRIPT=runs/probes/022_marker_check.tcl openroad -exit flow/scripts/lp_stage.tcl
source flow/scripts/top_open.tcl
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/pud_top_lp/fix.odb"}]
set_thread_count 4
set handle [open [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/pud_top_lp/eco_route_drc.rpt"}]]
set text [read $handle]
close $handle
set boxes {}
foreach {all x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend boxes [list $x1 $y1 $x2 $y2 $layer]
}
puts "markers in the report: [llength $boxes]"
set units [[ord::get_db_block] getDbUnitsPerMicron]
set found_total 0
set checked 0
foreach b [lrange $boxes 0 end] {
    if {$checked % $::env(STEP) != 0} { incr checked; continue }
    lassign $b x1 y1 x2 y2 layer
    set box [list [expr {int(($x1 - 3) * $units)}] [expr {int(($y1 - 3) * $units)}] [expr {int(($x2 + 3) * $units)}] [expr {int(($y2 + 3) * $units)}]]
    set out $::env(OUT)/probe_marker_$checked.rpt
    drt::check_drc -box $box -output_file $out -marker_name mc
    set h [open $out]; set t [read $h]; close $h
    set n [regexp -all {violation type} $t]
    set here 0
    foreach {all a1 b1 a2 b2 l} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $t] {
        if {$l eq $layer && $a1 <= $x2 + 0.01 && $a2 >= $x1 - 0.01 && $b1 <= $y2 + 0.01 && $b2 >= $y1 - 0.01} { incr here }
    }
    puts "marker $checked $layer ($x1 $y1): box shows $n markers, $here at the ECO marker"
    if {$here} { incr found_total }
    incr checked
}
puts "found again: $found_total"
