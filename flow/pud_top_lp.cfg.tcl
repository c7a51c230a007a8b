source flow/pud_top.cfg.tcl

# release 1.1's partition, on release 1.0's outline and pins
set block_lefs [list build/pud_part_lp/views/pud_part.lef]
proc block_views {corner} {
    return [list build/pud_part_lp/views/pud_part_$corner.lib]
}
set block_libs [block_views $corner]

# the die keeps release 1.0's outline: the spine keeps its width, and the clock gates of release 1.1 raise
# its utilization from 59.9% to about 60.4%
set spine_width_min 22.410
set spine_utilization 0.61

# spare cells, as in the partition, in the spine
set spare_group {
    DFFHQNx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
}
set spare_tile 12.0
set spare_share 0.01

set route_threads 8

# hold margins (ps): register paths keep release 1.0's, scan inputs and every later repair take the smaller
set functional_hold_margin 25
set repair_hold_margin 12
