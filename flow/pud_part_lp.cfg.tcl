source flow/pud_part.cfg.tcl

# spare cells, one group in each tile of the core that holds enough logic, inputs tied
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

# detailed routing takes the cores that the machine has free beside the other level's run
set route_threads 8

# a macro's own clock gate taps the tree within this distance of the macro (um)
set gated_macro_reach 40.0

# hold margins (ps): register paths keep release 1.0's, scan inputs and every later repair take the smaller
set functional_hold_margin 25
set repair_hold_margin 12
