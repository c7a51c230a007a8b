source flow/scripts/open_corners.tcl
set clock_tree_built 1
open_stage global_route
set_thread_count $route_threads

detailed_route -output_drc $out/detail_route_drc.rpt -verbose 1

write_stage detail_route
