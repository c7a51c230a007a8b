source flow/pud_top.cfg.tcl

# the frozen top keeps its netlist and placement, and times the patched partition by its own views
set frozen_dir build/pud_top
set frozen_block_lef build/pud_part/views/pud_part.lef
set block_lefs [list build/pud_part_eco/views/pud_part.lef]
proc block_views {corner} {
    return [list build/pud_part_eco/views/pud_part_$corner.lib]
}
set block_libs [block_views $corner]

# the top is repaired only where a corner's setup or hold slack falls below this (ps)
set eco_repair_below 0.0
