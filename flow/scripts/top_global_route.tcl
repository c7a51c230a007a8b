source flow/scripts/top_open.tcl
open_stage cts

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
