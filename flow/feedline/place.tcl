source flow/common/stage.tcl
source flow/common/scan.tcl
read_stage 2_floorplan

# rough placement to order the scan chains by location
global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
stitch_scan_chains $::env(SCAN_FLOP) scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT)

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
