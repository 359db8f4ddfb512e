source flow/common/stage.tcl
read_stage 3_place

# The SRAMs come off the tree, because their read data leave little of
# the period and they are clocked ahead of the registers instead.
set sram_master [lindex $::env(MACROS) 0]
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

# SRAM clock pins, fed from the root, each through a buffer in its channel
foreach {iterm net} $sram_clocks {
  $iterm connect $net
  set pin [get_pins [$iterm getName]]
  set location [$iterm getAvgXY]
  set x [ord::dbu_to_microns [lindex $location 1]]
  set y [expr {[ord::dbu_to_microns [lindex $location 2]] - 5.0}]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pin -location [list $x $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/4_cts_latency.txt

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
