source flow/common/stage.tcl
source flow/common/tree.tcl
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

# The builder bounds the slew only at register pins. A bound on the load of
# every cell of the tree, as a share of its own capacitance limit, bounds it
# on the nets above the leaves too. The physical design document derives the
# settings.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_buffer_max_cap_derate $::env(CTS_LOAD_SHARE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

set moved_cells [move_branch_roots $block 1]

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM's clock pin is fed through a buffer from the net of the tree
# whose arrival lies SRAM_CLOCK_AIM ahead of the SRAM's read
# registers. A tap in the tree itself keeps the advance alike at every
# corner, where a delay from the root would not. The buffer stands beside
# the tap's driver and drives the wire to the SRAM itself. Beside the SRAM,
# it left that wire on the tree net, whose size-2 driver then slowed the
# read registers behind the same net by 0.5 ns. The wire runs up to 1.2 mm,
# so it is repeated every SRAM_CLOCK_REPEATER_DISTANCE along its way, east
# under the SRAM's pin edge, then north or south to the tap.
proc tap_location {net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc tree_taps {block} {
  set taps {}
  set ungated [ungated_clock_nets $block clk]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![dict exists $ungated [$net getName]]} {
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

# nearest tap within half the tolerance, else the one nearest in time, and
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
    set cost [expr {$error > $::env(SRAM_CLOCK_TOLERANCE) / 2 ? 1e6 + $error : $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# The wire to the buffer and the buffer itself add delay, so the aim
# moves by the error of each try, and the best try stays. Routing took up
# to 40 ps more from the advance than the estimates, so the taps aim at half
# the tolerance.
proc tune_tap {iterm buffer_input taps} {
  set target [expr {[read_register_arrival [$iterm getInst]] - $::env(SRAM_CLOCK_AIM)}]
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
    if {abs($error) <= $::env(SRAM_CLOCK_TOLERANCE) / 2} {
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
  place_repeaters [dict get $::repeaters [$buffer_input getName]] [list $x $y] \
    [dict get $::sram_pin_locations [$buffer_input getName]]
}

# repeaters at even steps from the tap to the SRAM's pin
proc wire_way {from to} {
  lassign $from tap_x tap_y
  lassign $to pin_x pin_y
  set channel_y [expr {$pin_y - $::env(SRAM_REGISTER_BAND) / 2.0}]
  return [list [list $tap_x $tap_y] [list $tap_x $channel_y] [list $pin_x $channel_y]]
}

proc point_along {way share} {
  set length 0.0
  foreach start [lrange $way 0 end-1] end [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set rest [expr {$share * $length}]
  foreach start [lrange $way 0 end-1] end [lrange $way 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$rest <= $step && $step > 0} {
      set share [expr {$rest / $step}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set rest [expr {$rest - $step}]
  }
  return [lindex $way end]
}

proc way_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc place_repeaters {cells from to} {
  set way [wire_way $from $to]
  set count [llength $cells]
  set index 0
  foreach cell $cells {
    lassign [point_along $way [expr {double([incr index]) / ($count + 1)}]] x y
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}

set taps [tree_taps $block]
set buffer_inputs {}
set repeaters [dict create]
set sram_pin_locations [dict create]
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  set target [expr {[read_register_arrival [$iterm getInst]] - $::env(SRAM_CLOCK_AIM)}]
  lassign [$iterm getAvgXY] found x y
  set tap [choose_tap $taps $target $x $y]
  $iterm connect $tap
  regsub -all {[^A-Za-z0-9_]+} "${name}_clock" _ buffer_name
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$iterm getName]] \
    -location [tap_location $tap] -buffer_name $buffer_name -net_name ${buffer_name}_net
  set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  lappend buffer_inputs $buffer_input
  dict set repeaters [$buffer_input getName] {}
  dict set sram_pin_locations [$buffer_input getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Each tap loads the tree that the others measure against, so a second
# round settles them.
foreach round {1 2} {
  foreach iterm $sram_clocks buffer_input $buffer_inputs {
    tune_tap $iterm $buffer_input $taps
  }
}

# repeaters on the wires from the chosen taps, then the taps again
set sram_clock_cells {}
foreach iterm $sram_clocks buffer_input $buffer_inputs {
  set tap_buffer [$buffer_input getInst]
  lassign [$tap_buffer getLocation] x y
  set tap [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set pin [dict get $sram_pin_locations [$buffer_input getName]]
  set count [expr {int(ceil([way_length $tap $pin] / $::env(SRAM_CLOCK_REPEATER_DISTANCE))) - 1}]
  set chain {}
  set load $iterm
  for {set index $count} {$index > 0} {incr index -1} {
    set name [$tap_buffer getName]_repeater_$index
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$load getName]] -location $pin \
      -buffer_name $name -net_name ${name}_net
    set cell [[[$load getNet] getFirstOutput] getInst]
    set chain [linsert $chain 0 $cell]
    set load [$cell findITerm A]
  }
  dict set repeaters [$buffer_input getName] $chain
  place_repeaters $chain $tap $pin
  lappend sram_clock_cells $tap_buffer {*}$chain
  puts "cts: [[$iterm getInst] getName] clocked through [expr {$count + 1}] buffers"
}
foreach round {3 4} {
  foreach iterm $sram_clocks buffer_input $buffer_inputs {
    tune_tap $iterm $buffer_input $taps
  }
}

# An SRAM that no tap brings within half the tolerance of its aim moves to
# an earlier tap, and its clock wire takes one more buffer at a time until
# it lies within, for at most SRAM_CLOCK_PADS buffers.
proc pad_tap {iterm buffer_input taps} {
  set target [expr {[read_register_arrival [$iterm getInst]] - $::env(SRAM_CLOCK_AIM)}]
  set half [expr {$::env(SRAM_CLOCK_TOLERANCE) / 2}]
  estimate_parasitics -placement
  set error [expr {[clock_arrival $iterm] - $target}]
  if {$error > $half} {
    # the buffers and wire behind the tap stay, so the tap is chosen by the
    # SRAM's arrival that it would give
    set old_tap [$buffer_input getNet]
    set behind [expr {[clock_arrival $iterm] - [clock_arrival [$old_tap getFirstOutput]]}]
    lassign [$iterm getAvgXY] found x y
    set earlier {}
    set best_distance inf
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set arrival [expr {$arrival + $behind}]
      if {[llength [$net getITerms]] > 8 || $arrival > $target - $half || $arrival < $target - 4 * $half} {
        continue
      }
      set distance [expr {hypot($tap_x - $x, $tap_y - $y)}]
      if {$distance < $best_distance} {
        set earlier $net
        set best_distance $distance
      }
    }
    if {$earlier ne ""} {
      move_tap $buffer_input $earlier
      estimate_parasitics -placement
      if {[clock_arrival $iterm] - $target > $half} {
        move_tap $buffer_input $old_tap
      }
    }
  }
  set pads {}
  while {[llength $pads] < $::env(SRAM_CLOCK_PADS)} {
    estimate_parasitics -placement
    if {[clock_arrival $iterm] - $target >= -$half} {
      break
    }
    set tap_buffer [$buffer_input getInst]
    set net [[$tap_buffer findITerm X] getNet]
    lassign [$tap_buffer getLocation] x y
    set name [$tap_buffer getName]_pad_[expr {[llength $pads] + 1}]
    set pad [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
    set pad [[ord::get_db_block] findInst [get_full_name $pad]]
    [[$pad findITerm X] getNet] setSigType CLOCK
    lappend pads $pad
  }
  return $pads
}

if {$::env(SRAM_CLOCK_PADS) > 0} {
  foreach iterm $sram_clocks buffer_input $buffer_inputs {
    set pads [pad_tap $iterm $buffer_input $taps]
    lappend sram_clock_cells {*}$pads
    puts "cts: [[$iterm getInst] getName] took [llength $pads] more buffers"
  }
}
estimate_parasitics -placement

# The taps load the tree, so the advance is read once all are in.
report_sram_clocks $sram_clocks $report_dir/4_cts_sram_clock.txt

# The repairs below and at routing moved leaf buffers of the read registers
# up to 90 um from their clusters at the size chosen for 20 um. The tree is
# held in place while the cells moved onto others are legalized, and in
# place and size from then on.
set tree_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    lappend tree_cells [$driver getInst]
  }
}
foreach cell $tree_cells {
  if {$cell ni $moved_cells && $cell ni $sram_clock_cells} {
    $cell setPlacementStatus FIRM
  }
}
detailed_placement
foreach cell [concat $tree_cells $sram_clock_cells] {
  $cell setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap cell [lsort -unique [concat $tree_cells $sram_clock_cells]] {$cell getName}]]
puts "cts: [llength $tree_cells] cells of the tree and [llength $sram_clock_cells] of the SRAM clocks held"
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/4_cts_latency.txt

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
