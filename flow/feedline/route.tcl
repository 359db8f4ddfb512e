source flow/common/stage.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route

detailed_route -output_drc $report_dir/5_route_drc.rpt
check_antennas

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage
write_stage
