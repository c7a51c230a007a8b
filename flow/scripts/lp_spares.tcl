# spare cells for later metal-only changes: groups of the design's own gates and flops, inputs tied low,
# one group in each of the tiles that hold the most logic, at the centre of that logic
set block [ord::get_db_block]
set db [ord::get_db]
set tile [dbu $spare_tile]

set cells 0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
    if {[dict exists $tiles $key]} {
        lassign [dict get $tiles $key] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set group_size 0
foreach {master count} $spare_group {
    incr group_size $count
}
set groups [expr {int(ceil($spare_share * $cells / $group_size))}]
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $tiles { list $key [lindex $value 0] }]]
if {[llength $ranked] < $groups} {
    error "only [llength $ranked] tiles hold logic for $groups spare groups"
}

set tie_master [$db findMaster [lindex $tie_low 0]]
set spares {}
set report [open $out/spares.txt w]
for {set group 0} {$group < $groups} {incr group} {
    set key [lindex $ranked $group 0]
    lassign [dict get $tiles $key] logic sum_x sum_y
    set x [expr {$sum_x / $logic}]
    set y [expr {$sum_y / $logic}]

    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $low

    set index 0
    foreach {name count} $spare_group {
        set master [$db findMaster $name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${group}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
                [$inst findITerm [$term getName]] connect $low
            }
            lappend spares $inst
            incr index
        }
    }
    puts $report [format "spare group %d: %d cells at %.1f %.1f um, in a tile of %d cells" $group $index \
        [microns $x] [microns $y] $logic]
}
puts $report "spare cells [expr {$groups * $group_size}] in $groups groups, for $cells placed cells"
close $report

# supplies first, since global_connect passes over cells that are held. The gates are then held against
# repair and sizing, and the flops stay free, because a held flop stops the tree builder.
global_connect
foreach inst $spares {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [exec tail -1 $out/spares.txt]
