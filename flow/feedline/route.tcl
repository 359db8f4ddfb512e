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
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
split_fanout [ord::get_db_block] 8 sg13g2_buf_2
detailed_placement
check_placement -verbose
global_route

detailed_route -output_drc $report_dir/5_route_drc.rpt

# Sign-off counts a net's antenna ratio over its layers more strictly than
# the router's check, and read 218 on a wire that the check read at 195, so
# where ANTENNA_ROUTED_MARGIN is set the routed wires are repaired to that
# margin under the rule and routed again.
if {$::env(ANTENNA_ROUTED_MARGIN) > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_ROUTED_MARGIN)
  detailed_route -output_drc $report_dir/5_route_drc.rpt
}
check_antennas

extract_corners
report_stage

# SRAM clocks and pins, extracted
set sram_master [lindex $::env(MACROS) 0]
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clocks [$inst findITerm A_CLK]
  }
}
report_sram_clocks $sram_clocks $report_dir/5_route_sram_clock.txt
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -digits 3 >> $report_dir/5_route_sram_clock.txt
report_checks -path_delay max -to $sram_inputs -digits 3 >> $report_dir/5_route_sram_clock.txt
write_stage
