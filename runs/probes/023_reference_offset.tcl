# For a written hand-off SDC: the register that each port budget counts from, its clock arrival against the
# mean of the level's registers with the final extraction read, at both corners, and the register that the
# SDC helper picks on the same session.
# env: DESIGN (pud_part or pud_top), OUT (the level's build folder), SDC (the written file), PART_VIEWS (top)
set design $::env(DESIGN)
# the top's settings name the partition views of a corner
set corner SS
source flow/platform.cfg.tcl
source flow/$design.cfg.tcl
set out $::env(OUT)
set sdc $::env(SDC)
set_thread_count 4

define_corners {*}$repair_corners
foreach corner $repair_corners {
    set libs [concat [cell_libs $corner] $macro_libs]
    if {$design eq "pud_top"} {
        lappend libs $::env(PART_VIEWS)/pud_part_$corner.lib
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $out/final.odb
foreach corner $repair_corners {
    read_spef -corner $corner $out/final.spef
}
set clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc

set handle [open $sdc]
set text [read $handle]
close $handle
set references [lsort -unique [lmap {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set name }]]
if {![llength $references]} {
    error "$sdc names no reference pin"
}

lassign [::clock_arrival::measure clk] name pins means
set picked [dict get [at_mean_arrival clk] -reference_pin]
set rows [lmap reference $references { list written $reference }]
lappend rows [list picked [get_full_name $picked]]
foreach row $rows {
    lassign $row label reference
    set pin [get_pins $reference]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    foreach corner $repair_corners {
        set arrival [sta::time_sta_ui [dict get $arrivals $corner]]
        set mean [sta::time_sta_ui [dict get $means $corner]]
        puts [format "REFERENCE %s %s %s %s arrival %.2f mean %.2f offset %+.2f ps" [file tail $sdc] $label \
            [get_full_name $pin] $corner $arrival $mean [expr {$arrival - $mean}]]
    }
}
