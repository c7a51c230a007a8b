source flow/scripts/top_open.tcl
open_stage cts

set block [ord::get_db_block]

# The partitions' views carry no slew limit on their inputs, and their inner paths were timed with a
# sharp edge at the pin. A long spine wire from a weak driver gave up to 460 ps there, which the views
# hide and flat timing shows, so a slow input gets a stronger driver, then a buffer beside the pin.
proc input_pins {} {
    set pins {}
    foreach pin [get_pins u_part*/*] {
        if {[get_property $pin direction] eq "input" && [get_name $pin] ne $::clock_port} {
            lappend pins $pin
        }
    }
    return $pins
}
proc slow_pins {} {
    set slow {}
    foreach pin [input_pins] {
        if {[sta::time_sta_ui [get_property $pin slew_max]] > $::partition_pin_slew} {
            lappend slow $pin
        }
    }
    return $slow
}
proc driver_of {pin} {
    return [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
}
proc spine_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set die [[ord::get_db_block] getDieArea]
    set axis [expr {([$die xMin] + [$die xMax]) / 2}]
    set step [expr {$x < $axis ? $::partition_pin_buffer_offset : -$::partition_pin_buffer_offset}]
    return [list [expr {[microns $x] + $step}] [microns $y]]
}

# placement estimates, since buffers cannot go in once the global route's parasitics are read
estimate_parasitics -placement
set report [open $out/global_route_partition_pins.txt w]
puts $report "partition inputs over $partition_pin_slew ps at SS: [llength [slow_pins]] of [llength [input_pins]]"

# stronger drivers, one size step at a time, for buffers and inverters on the spine
set resized 0
foreach pin [slow_pins] {
    set driver [driver_of $pin]
    if {$driver eq "" || [string match u_part* [get_full_name $driver]]} continue
    set inst [$block findInst [get_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)\w*_ASAP7_75t_(\w+)$} $master -> kind size flavour]} continue
    set stronger [dict get {BUF {2 BUFx6f 3 BUFx6f 4 BUFx8} INV {1 INVx4 2 INVx4 3 INVx6}} $kind]
    if {![dict exists $stronger $size]} continue
    set target [[ord::get_db] findMaster [dict get $stronger $size]_ASAP7_75t_$flavour]
    if {$target eq "NULL"} continue
    puts $report "driver [$inst getName] $master -> [$target getName] for [get_full_name $pin]"
    replace_cell [$inst getName] [$target getName]
    incr resized
}

estimate_parasitics -placement

# a buffer beside each pin that is still slow, and beside a partition's own output on such a net, since
# nothing on the spine drives that one; the slews are read before any buffer goes in
set slow [slow_pins]
foreach pin $slow {
    puts $report [format "buffer at %s, %.1f ps" [get_full_name $pin] [sta::time_sta_ui [get_property $pin slew_max]]]
}
set outputs {}
foreach pin $slow {
    set driver [driver_of $pin]
    if {$driver ne "" && [string match u_part* [get_full_name $driver]]} {
        dict set outputs [get_full_name $driver] $driver
    }
}
set buffered 0
dict for {name driver} $outputs {
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set iterm [[$block findInst [file dirname $name]] findITerm [get_name $driver]]
    insert_buffer -buffer_cell $partition_pin_buffer -load_pins $loads -location [spine_location $iterm] \
        -buffer_name partition_output_buffer -net_name partition_output_net
    incr buffered
}
foreach pin $slow {
    set iterm [[$block findInst [file dirname [get_full_name $pin]]] findITerm [get_name $pin]]
    insert_buffer -buffer_cell $partition_pin_buffer -load_pins $pin -location [spine_location $iterm] \
        -buffer_name partition_input_buffer -net_name partition_input_net
    incr buffered
}
puts $report "resized drivers $resized, buffers added $buffered"
close $report
puts [exec cat $out/global_route_partition_pins.txt]
detailed_placement

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/global_route_congestion.rpt -verbose

# repair on the routed estimate, then route again what repair and legalisation touched
estimate_parasitics -global_routing
global_route -start_incremental

# slews grow from the estimate to extraction, so the broadcast nets to the four partitions get margin
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route_repaired_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners global_route

write_stage global_route
