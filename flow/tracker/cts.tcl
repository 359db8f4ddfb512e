source flow/common/stage.tcl
source flow/common/tree.tcl
read_stage 3_place

# The tree builder takes each partition's clock pin as a sink with the
# insertion delay of the partition's timing view, so the spine along the bus
# channel reaches each partition that much earlier than the top's own
# registers. The builder bounds the slew only at register pins, so the load
# of every cell of the tree is bounded as a share of its own capacitance
# limit, as in the partition.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_buffer_max_cap_derate $::env(CTS_LOAD_SHARE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

set block [ord::get_db_block]
set moved_cells [move_branch_roots $block 0]

# clk port buffer
# The builder left the root about 400 um from the clk port, and the port's
# drive-4 driver read 135 ps at the root after the ECO. A drive-8 buffer
# halfway between them halves the wire that the port drives, and delays
# every sink alike.
set clock_port [$block findBTerm clk]
set box [$clock_port getBBox]
lassign [[lindex [[$clock_port getNet] getITerms] 0] getAvgXY] found root_x root_y
set port_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [[$clock_port getNet] getName]] \
  -location [list [ord::dbu_to_microns [expr {([$box xMin] + $root_x) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + $root_y) / 2}]]] \
  -buffer_name clk_port_buffer -net_name clk_port_buffer_net]
lappend moved_cells [$block findInst [get_full_name $port_buffer]]

# clock ports over the library's fanout limit
# The tree builder can hang all leaf buffers of a small tree on its port
# (ring_clk drove 12), so the loads are split by height behind one buffer
# each.
foreach port [get_ports -quiet {clk ring_clk}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [$iterm getName] $x $y]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 2 $loads]
  set half [expr {[llength $loads] / 2}]
  set index 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set name "[get_full_name $port]_split_[incr index]"
    set split [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
    lappend moved_cells [$block findInst [get_full_name $split]]
  }
}

# frame buffer SRAM clocks
# The SRAMs' read data leave the least of the period at the top, and the
# tree clocks them as late as their read registers. Where the level's
# setting asks for it, each SRAM is clocked from the tree net whose arrival
# lies SRAM_CLOCK_ADVANCE ahead of its earliest read register, through a
# buffer beside that net's driver, at most SRAM_CLOCK_REACH from the SRAM.
# Their write side has time to spare.
if {$::env(SRAM_CLOCK_ADVANCE) > 0} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set left_nets {}
  set taps {}
  set ungated [ungated_clock_nets $block clk]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || ![dict exists $ungated [$net getName]] || $driver eq "NULL"
        || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [clock_arrival $driver] $x $y]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $::env(MACROS) 0]} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    lappend left_nets [[$clock_pin getNet] getName]
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register_clock [[$load getInst] findITerm CLK]
        if {[$load isInputSignal] && $register_clock ne "NULL"} {
          lappend arrivals [clock_arrival $register_clock]
        }
      }
    }
    set target [expr {[tcl::mathfunc::min {*}$arrivals] - $::env(SRAM_CLOCK_ADVANCE)}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    # The buffer and its wire come after the tap, so the aim moves by the
    # error of each try, and the best try stays.
    set aim $target
    set buffer ""
    set best_error inf
    for {set try 0} {$try < 4} {incr try} {
      set best {}
      set best_cost inf
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y) / [ord::microns_to_dbu 1]}]
        if {[llength [$net getITerms]] > 7 || $distance > $::env(SRAM_CLOCK_REACH)} {
          continue
        }
        set error [expr {abs($arrival - $aim)}]
        set cost [expr {$error > $::env(SRAM_CLOCK_TOLERANCE) / 2 ? 1e6 + $error : $distance}]
        if {$cost < $best_cost} {
          set best $tap
          set best_cost $cost
        }
      }
      lassign $best net arrival x y
      if {$buffer eq ""} {
        $clock_pin disconnect
        $clock_pin connect $net
        regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_clock" _ buffer_name
        set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$clock_pin getName]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name \
          -net_name ${buffer_name}_net]
        set buffer [$block findInst [get_full_name $buffer]]
        [$clock_pin getNet] setSigType CLOCK
      } else {
        set buffer_input [$buffer findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
        $buffer setLocation $x $y
      }
      estimate_parasitics -placement
      set error [expr {[clock_arrival $clock_pin] - $target}]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_net $net
      }
      if {abs($error) <= $::env(SRAM_CLOCK_TOLERANCE) / 2} {
        break
      }
      set aim [expr {$aim - $error}]
    }
    if {[[$buffer findITerm A] getNet] ne $best_net} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best_net
      lassign [[$best_net getFirstOutput] getAvgXY] found x y
      $buffer setLocation $x $y
    }
    lappend moved_cells $buffer

    # An SRAM that no tap within reach brings near its aim moves, if late,
    # to a tap that makes it early, counting the buffer and wire behind the
    # tap, and then takes one more buffer at a time, up to SRAM_CLOCK_PADS.
    set half [expr {$::env(SRAM_CLOCK_TOLERANCE) / 2}]
    if {$best_error > $half} {
      set behind [expr {[clock_arrival $clock_pin] - [clock_arrival [$best_net getFirstOutput]]}]
      set earlier {}
      set earlier_distance inf
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y) / [ord::microns_to_dbu 1]}]
        set error [expr {$arrival + $behind - $target}]
        if {[llength [$net getITerms]] > 7 || $distance > $::env(SRAM_CLOCK_REACH) || $error > -$half
            || $error < -4 * $half} {
          continue
        }
        if {$distance < $earlier_distance} {
          set earlier $tap
          set earlier_distance $distance
        }
      }
      if {$earlier ne ""} {
        lassign $earlier net arrival x y
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation $x $y
        estimate_parasitics -placement
        set error [expr {[clock_arrival $clock_pin] - $target}]
        if {$error > $half} {
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $best_net
          lassign [[$best_net getFirstOutput] getAvgXY] found x y
          $buffer setLocation $x $y
        } else {
          set best_net $net
          set best_error $error
        }
      }
    }
    set pads 0
    while {$best_error < -$half && $pads < $::env(SRAM_CLOCK_PADS)} {
      lassign [$buffer getLocation] x y
      set name "[$buffer getName]_pad_[incr pads]"
      set pad [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [get_nets [[$clock_pin getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
      set pad [$block findInst [get_full_name $pad]]
      [$clock_pin getNet] setSigType CLOCK
      lappend moved_cells $pad
      estimate_parasitics -placement
      set best_error [expr {[clock_arrival $clock_pin] - $target}]
    }
    puts [format "cts: %s clocked from %s through %d more buffers, %.3f ns from its aim of %.3f ns" [$inst getName] \
      [$best_net getName] $pads $best_error $target]
  }
  # A leaf buffer that drove only an SRAM is left without a load, and goes.
  foreach net_name $left_nets {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [[$net getFirstOutput] getInst]
      puts "cts: [$driver getName] drives nothing once the SRAMs have left it, and goes"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  report_frame_buffer_clocks $block $report_dir/4_cts_sram_clock.txt
}

# The tree is held in place and size once the moved cells are legal,
# because the repairs move tree buffers away from the cells that they drive.
set tree_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"
      && ![[[$driver getInst] getMaster] isBlock]} {
    lappend tree_cells [$driver getInst]
  }
}
foreach cell $tree_cells {
  if {$cell ni $moved_cells} {
    $cell setPlacementStatus FIRM
  }
}
detailed_placement
foreach cell $tree_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap cell [lsort -unique $tree_cells] {$cell getName}]]
puts "cts: [llength $tree_cells] cells of the tree held"

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $report_dir/4_cts_latency.txt w]
foreach pin [get_pins -quiet u_feedline_*/clk] {
  puts $report [format "%s arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
report_clock_latency -include_internal_latency >> $report_dir/4_cts_latency.txt

# The IQ nets stay as placed, because a repair buffer on them could only
# stand far away in the east end.
set_dont_touch [get_nets iq_*]
keep_channel_repeaters
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_stage
