source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/tree.tcl
source flow/common/spares.tcl
read_stage 2_floorplan

# rough placement to order the scan chains by location
# The SRAM column and the lanes east of it are stitched as two zones,
# so that every chain also takes flops of the channel at its pins' height
# on the west edge.
global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
set block [ord::get_db_block]
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
stitch_scan_chains $::env(SCAN_FLOP) scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $column_east

# The regions guide only the rough placement. The placer would keep the
# buffers of the tree and of repairs out of them, so they go before the
# timing-driven pass, which starts from the rough places.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# spare pool over the lanes' rows, east of the SRAM column
set core [$block getCoreArea]
place_spare_pool [list [list $column_east [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]] $::env(SPARE_UNITS)

# A buffer at every port, and the reset tree, whose root takes the place
# of the buffer at its port.
buffer_ports

# A scan input's port buffer drives the first flop of its chain, often a
# read register under an SRAM whose clock comes late. Repair leaves port
# buffers and their nets alone, so each chain starts behind a delay cell,
# on whose output hold repair can go on.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set port_buffer [$iterm getInst]
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY) -net [[[$port_buffer findITerm X] getNet] getName] \
      -buffer_name scan_in_delay -net_name scan_in_delayed
  }
}
buffer_port_tree $::env(RESET_PORT) reset
set_dont_touch [get_nets reset_*]

# The buffers that drive other buffers of the reset tree keep their size.
# Repair made some of them size 16, which the kit update bans, and the ECO's
# swap to size 8 then failed the reset's recovery checks. Repair sizes the
# leaves to their loads.
set upper {}
foreach inst [$block getInsts] {
  if {![string match reset_* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [string match reset_* [[$load getInst] getName]]} {
      lappend upper [$inst getName]
      break
    }
  }
}
set_dont_touch [get_cells $upper]
puts "reset: [llength $upper] buffers of the upper levels keep their size"

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
detailed_placement
hold_spare_pool
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
