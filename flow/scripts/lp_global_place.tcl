source flow/scripts/open.tcl
open_stage pdn

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
source flow/scripts/lp_spares.tcl
global_connect

write_stage global_place
write_def $out/global_place.def
