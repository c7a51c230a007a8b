source flow/scripts/top_open.tcl
open_stage detail_place 0

set block [ord::get_db_block]

# the top's own scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} { incr chains }

# columns of the spine, west to east in the order of the scan_out pins
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pins [list $chain [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin]]
}
set columns [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

# chain k leaves the last partition, runs through its column of the spine and ends at the port scan_out[k]
set last_block [$block findInst $scan_last_block]
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set report [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lsearch $columns $chain]
    set members [lrange $flops [expr {$column * $total / $chains}] [expr {($column + 1) * $total / $chains - 1}]]

    # buffers between the partition and the port
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set previous $port_net
    while {[set driver [$previous getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        set loads [lsearch -all -inline -not [$previous getITerms] $driver]
        odb::dbInst_destroy [$driver getInst]
        foreach load $loads { $load connect $input }
        if {$previous ne $port_net} { odb::dbNet_destroy $previous }
        set previous $input
    }
    set exit_pin [$last_block findITerm "scan_out\[$chain\]"]
    if {[$exit_pin getNet] ne $previous} {
        error "the port scan_out\[$chain\] is not on $scan_last_block/scan_out\[$chain\]"
    }

    # the chain starts and ends low in the column, so above the exit it runs north through the half nearer
    # the exit and back south through the other half, then on south to the pin
    set exit_box [$exit_pin getBBox]
    set half [expr {[llength $members] / 2}]
    set near [lrange $members $half end]
    set far [lrange $members 0 [expr {$half - 1}]]
    if {[$exit_box xMin] < [lindex $members $half 0]} {
        lassign [list $near $far] far near
    }
    set north {}
    set back {}
    set south {}
    foreach member $near {
        if {[lindex $member 1] >= [$exit_box yMin]} { lappend north $member } else { lappend south $member }
    }
    foreach member $far {
        if {[lindex $member 1] >= [$exit_box yMin]} { lappend back $member } else { lappend south $member }
    }
    set ordered [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $back] \
        [lsort -integer -decreasing -index 1 $south]]

    puts $report "chain $chain: $scan_last_block/scan_out\[$chain\], [llength $ordered] flops, scan_out\[$chain\]"
    foreach member $ordered {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "  [$inst getName]"
    }

    # the port keeps a buffer of its own
    set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + [dbu 1.0]}]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
}
close $report
detailed_placement

# every SI now follows another flop, so none may still loop back on itself
foreach member $flops {
    set inst [lindex $member 2]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "[$inst getName] is not on a chain"
    }
}
puts "stitched $total flops into $chains chains"

write_stage stitch
