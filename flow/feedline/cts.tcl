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
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM's clock pin is fed through a buffer from the net of the tree
# whose arrival lies SRAM_CLOCK_ADVANCE ahead of the SRAM's read
# registers. A tap in the tree itself keeps the advance alike at every
# corner, where a delay from the root would not. The buffer stands beside
# the tap's driver and drives the wire to the SRAM itself. Beside the SRAM,
# it left that wire on the tree net, whose size-2 driver then slowed the
# read registers behind the same net by 0.5 ns.
proc tap_location {net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc tree_taps {block} {
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [clock_arrival $driver] $x $y]
  }
  return $taps
}

# nearest tap within the tolerance, else the one nearest in time, and
# never one at the library's fanout limit of 8
proc choose_tap {taps target x y} {
  set best {}
  set best_cost inf
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {hypot($tap_x - $x, $tap_y - $y) / [ord::microns_to_dbu 1]}]
    set error [expr {abs($arrival - $target)}]
    set cost [expr {$error > $::env(SRAM_CLOCK_TOLERANCE) ? 1e6 + $error : $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# The wire to the buffer and the buffer itself add delay, so the aim
# moves by the error of each try, and the best try stays.
proc tune_tap {iterm buffer_input taps} {
  set target [expr {[read_register_arrival [$iterm getInst]] - $::env(SRAM_CLOCK_ADVANCE)}]
  lassign [$iterm getAvgXY] found x y
  set aim $target
  set best_error inf
  for {set try 0} {$try < 4} {incr try} {
    estimate_parasitics -placement
    set error [expr {[clock_arrival $iterm] - $target}]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_tap [$buffer_input getNet]
    }
    if {abs($error) <= $::env(SRAM_CLOCK_TOLERANCE)} {
      break
    }
    set aim [expr {$aim - $error}]
    move_tap $buffer_input [choose_tap $taps $aim $x $y]
  }
  if {[$buffer_input getNet] ne $best_tap} {
    move_tap $buffer_input $best_tap
  }
}

proc move_tap {buffer_input net} {
  $buffer_input disconnect
  $buffer_input connect $net
  lassign [tap_location $net] x y
  [$buffer_input getInst] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

set taps [tree_taps $block]
set buffer_inputs {}
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  set target [expr {[read_register_arrival [$iterm getInst]] - $::env(SRAM_CLOCK_ADVANCE)}]
  lassign [$iterm getAvgXY] found x y
  set tap [choose_tap $taps $target $x $y]
  $iterm connect $tap
  regsub -all {[^A-Za-z0-9_]+} "${name}_clock" _ buffer_name
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$iterm getName]] \
    -location [tap_location $tap] -buffer_name $buffer_name -net_name ${buffer_name}_net
  lappend buffer_inputs [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
}

# Each tap loads the tree that the others measure against, so a second
# round settles them.
foreach round {1 2} {
  foreach iterm $sram_clocks buffer_input $buffer_inputs {
    tune_tap $iterm $buffer_input $taps
  }
}
estimate_parasitics -placement

# The taps load the tree, so the advance is read once all are in.
report_sram_clocks $sram_clocks $report_dir/4_cts_sram_clock.txt
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/4_cts_latency.txt

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
