source flow/common/stage.tcl
source flow/common/spares.tcl
set ::clock_tree_built 1

# frozen layout on the updated technology
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build_dir/start.def

# The DEF holds no global connection rules, so the new cells and the fill
# get their supply pins from these.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
keep_spare_pool

set banned_channel [open $::env(BANNED_LIST)]
set banned [split [string trim [read $banned_channel]]]
close $banned_channel
set_dont_use $banned
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

# The platform's layer RC is nominal for the old kit, so the estimates
# take the same rise on Metal1 to Metal5 as the updated extraction rules.
# The wire RC of placement estimates takes it too, because signals route
# mostly on those layers.
set rc_channel [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_channel] \n] {
  if {[regexp {^set_layer_rc -layer (Metal[1-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(ECO_CAP_SCALE)}]
  } elseif {[regexp {^set_wire_rc (-\w+) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $::env(ECO_CAP_SCALE)}]
  }
}
close $rc_channel

# The extraction rules are nominal, and sign-off scales their capacitance
# at the slow and fast corners, so the repair reads each corner scaled the
# same way as the flow's timing views.
proc extract_corners {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set nominal_file $::report_dir/eco_nominal.spef
  write_spef $nominal_file
  foreach corner {slow fast} {
    set nominal [open $nominal_file]
    set scaled_file $::report_dir/eco_$corner.spef
    set scaled [open $scaled_file w]
    while {[gets $nominal line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $::env(RC_SCALE_[string toupper $corner])}] $unit"
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    read_spef -corner $corner $scaled_file
  }
}

# frozen timing under the updated rules
extract_corners
set ::stage eco_before
report_stage

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

set start_cells [snapshot $block]

# Every banned cell but the drive-1 AND-OR-invert is rebuilt from allowed
# cells. The first cells of a recipe feed the last one through nets of
# their own, named by key, and the last one drives the old output.
set swaps {
  sg13g2_a21oi_1 sg13g2_a21oi_2
  sg13g2_buf_16 sg13g2_buf_8
  sg13g2_inv_16 sg13g2_inv_8
}
set recipes {
  sg13g2_a22oi_1 {
    {sg13g2_and2_1 {A B1 B B2 X pair}}
    {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 pair Y Y}}
  }
  sg13g2_a221oi_1 {
    {sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1 X rest}}
    {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 rest Y Y}}
  }
  sg13g2_a221oi_1/C1 {
    {sg13g2_nand2_1 {A A1 B A2 Y first}}
    {sg13g2_nand2_1 {A B1 B B2 Y second}}
    {sg13g2_nand2_1 {A first B second Y either}}
    {sg13g2_nor2_1 {A C1 B either Y Y}}
  }
  sg13g2_o21ai_1 {
    {sg13g2_or2_1 {A A1 B A2 X either}}
    {sg13g2_nand2_1 {A either B B1 Y Y}}
  }
  sg13g2_o21ai_1/A1 {
    {sg13g2_and2_1 {A A2 B B1 X other}}
    {sg13g2_a21oi_2 {A1 A1 A2 B1 B1 other Y Y}}
  }
  sg13g2_mux4_1 {
    {sg13g2_mux2_1 {A0 A0 A1 A1 S S0 X low}}
    {sg13g2_mux2_1 {A0 A2 A1 A3 S S0 X high}}
    {sg13g2_mux2_1 {A0 low A1 high S S1 X X}}
  }
}

# The later pair of inputs, by setup slack under the updated rules, goes
# straight into the output cell, so that the recipe's extra stage falls on
# the earlier pair. Carry chains of a221oi run through C1 and get a recipe
# of their own. An o21ai whose A input is the later one, on a path with
# little slack, is rebuilt as a sum of products, so that this input passes
# a single stage. Elsewhere its larger cells cost more than they gain. That
# form loads B1 twice, so it is used only while the net of B1 stays within
# the library's fanout limit of 8.
set late_slack 1.0
set fanout_limit 8
set added_loads [dict create]

proc input_slack {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] slack_max]
}

proc choose_recipe {inst} {
  set master_name [[$inst getMaster] getName]
  set exchange_pairs {A1 B1 A2 B2 B1 A1 B2 A2}
  switch $master_name {
    sg13g2_a22oi_1 - sg13g2_a221oi_1 {
      set slack_a [expr {min([input_slack $inst A1], [input_slack $inst A2])}]
      set slack_b [expr {min([input_slack $inst B1], [input_slack $inst B2])}]
      if {$master_name eq "sg13g2_a221oi_1" && [input_slack $inst C1] < min($slack_a, $slack_b)} {
        return [list $master_name/C1 {}]
      }
      return [list $master_name [expr {$slack_b < $slack_a ? $exchange_pairs : {}}]]
    }
    sg13g2_o21ai_1 {
      set slack_a1 [input_slack $inst A1]
      set slack_a2 [input_slack $inst A2]
      set slack_a [expr {min($slack_a1, $slack_a2)}]
      set net [[$inst findITerm B1] getNet]
      set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
      if {[dict exists $::added_loads $net]} {
        incr loads [dict get $::added_loads $net]
      }
      if {$slack_a < [input_slack $inst B1] && $slack_a < $::late_slack && $loads < $::fanout_limit} {
        dict incr ::added_loads $net
        return [list $master_name/A1 [expr {$slack_a2 < $slack_a1 ? {A1 A2 A2 A1} : {}}]]
      }
    }
  }
  return [list $master_name {}]
}

foreach cell $banned {
  if {![dict exists $swaps $cell] && ![dict exists $recipes $cell]} {
    error "eco: no swap or recipe for banned cell $cell"
  }
}

proc rebuild {inst recipe {exchange {}}} {
  set block [$inst getBlock]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $exchange $pin]} {
      set pin [dict get $exchange $pin]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set created {}
  set index 0
  foreach part $recipe {
    lassign $part master_name pins
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_rebuild_$index]
    foreach {pin key} $pins {
      if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block ${name}_rebuild_$key]
      }
      [$cell findITerm $pin] connect [dict get $nets $key]
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x [[$cell getMaster] getWidth]
    lappend created $cell
    incr index
  }
  return $created
}

global_route -start_incremental

set touched_nets [dict create]
set eco_counts [dict create]
set rebuilds {}
set choices [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $recipes [[$inst getMaster] getName]]} {
    dict set choices $inst [choose_recipe $inst]
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $swaps $master_name]} {
    $inst swapMaster [$db findMaster [dict get $swaps $master_name]]
    dict incr eco_counts "$master_name resized"
  } elseif {[dict exists $recipes $master_name]} {
    lappend rebuilds $inst
  }
}
foreach inst $rebuilds {
  set master_name [[$inst getMaster] getName]
  lassign [dict get $choices $inst] recipe exchange
  dict incr eco_counts "recipe $recipe[expr {$exchange eq {} ? {} : { exchanged}}]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  set created [rebuild $inst [dict get $recipes $recipe] $exchange]
  dict incr eco_counts "$master_name replaced"
  dict incr eco_counts "$master_name added" [llength $created]
}

# Unchanged logic gives way and is placed again for wire length, so that
# the new cells stand beside their fan-in and fan-out. The clock tree and
# the registers on it stay locked, to keep the skew as signed off. Macros
# and taps are fixed.
proc legalize {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  detailed_placement
  improve_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize -max_displacement 2

set placed_cells [changed_cells $block $start_cells]
foreach name [signal_nets $placed_cells] {
  dict set touched_nets $name 1
}
destroy_wires $block [dict keys $touched_nets]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set rebuilt_cells [snapshot $block]
puts "eco: [llength $rebuilds] cells rebuilt, [llength $placed_cells] cells placed, [dict size $touched_nets] nets to route"

# reset distribution kept as frozen, once the banned cells are rebuilt
# The buffers and inverters that carry a reset to the flops, and their
# nets, are kept from the repairs. At the top, repair_design strung over
# thirty buffers along the reset net into the frame buffer, 4 ns of
# recovery, where the frozen layout had met it with 0.4 ns to spare.
set queue {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    lappend queue [$reset getNet]
  }
}
set reset_nets [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $reset_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set reset_nets [$net getName] 1
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set cell [$driver getInst]
  if {[string match {sg13g2_buf_*} [[$cell getMaster] getName]] || [string match {sg13g2_inv_*} [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
    set input [[$cell findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }
}
puts "eco: [dict size $reset_nets] reset nets kept"

# timing repair under the updated rules
if {[info exists ::env(ECO_DONT_TOUCH_NETS)]} {
  set_dont_touch [get_nets $::env(ECO_DONT_TOUCH_NETS)]
  set_dont_touch [get_cells -quiet $::env(ECO_DONT_TOUCH_NETS)]
}
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)

# Each round repairs on the extracted wires of the last route, with
# estimates only on the nets that it changes, and routes those again. The
# layout is written before extraction, which drops the router's patches.
# Cells move at most two rows in a round, because a free placement there
# undoes part of the repair and the rounds do not settle.
# SRAM inputs over a slew limit get a buffer beside the pin, and a round
# whose SRAM inputs still pass it is not kept.
proc sram_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc worst_sram_slew {} {
  set worst 0.0
  foreach iterm [sram_inputs] {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  return $worst
}

proc buffer_sram_inputs {limit cell} {
  set count 0
  foreach iterm [sram_inputs] {
    set pin [sta::find_pin [$iterm getName]]
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input_buffer -net_name sram_input
    incr count
  }
  puts "eco: $count SRAM inputs buffered"
}

# The rounds do not settle, since each moves thousands of cells, so the
# layout of the round with the best setup slack and no hold miss is kept.
set best_round 0
set best_setup -inf
set stage_files {6_finish.odb 6_finish.def 6_finish.sdc 6_finish.v}
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set before [snapshot $block]
  if {$::env(ECO_DESIGN_REPAIR)} {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  split_fanout $block $::env(ECO_MAX_FANOUT) $::env(ECO_SPLIT_BUFFER)
  if {[info exists ::env(ECO_SRAM_SLEW)]} {
    buffer_sram_inputs $::env(ECO_SRAM_SLEW) $::env(ECO_SRAM_BUFFER)
  }

  global_route -start_incremental
  legalize -max_displacement 2
  set repaired [changed_cells $block $before]
  destroy_wires $block [signal_nets $repaired]
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_route_drc.rpt
  check_antennas

  set end_cells [snapshot $block]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_verilog $build_dir/6_finish.v
  set ::stage 6_finish
  write_stage

  extract_corners
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts [format "eco: round %d changed %d cells, setup %.3f ns, hold %.3f ns" $round [llength $repaired] $setup_slack $hold_slack]
  set score [expr {$hold_slack >= 0 ? $setup_slack : $hold_slack - 100.0}]
  if {[info exists ::env(ECO_SRAM_SLEW)]} {
    set sram_slew [worst_sram_slew]
    puts [format "eco: round %d worst SRAM input slew %.3f ns" $round $sram_slew]
    if {$sram_slew > $::env(ECO_SRAM_SLEW)} {
      set score [expr {$score - 10.0}]
    }
  }
  if {$score > $best_setup} {
    set best_setup $score
    set best_round $round
    set best_cells $end_cells
    report_stage
    foreach file [concat $stage_files 6_finish.txt] {
      set folder [expr {$file eq "6_finish.txt" ? $report_dir : $build_dir}]
      file copy -force $folder/$file $folder/best_$file
    }
  }
  if {$setup_slack >= $::env(ECO_SETUP_TARGET) && $hold_slack >= 0} {
    break
  }
  remove_fillers
}
if {$best_round != [expr {min($round, $::env(ECO_REPAIR_ROUNDS))}]} {
  foreach file [concat $stage_files 6_finish.txt] {
    set folder [expr {$file eq "6_finish.txt" ? $report_dir : $build_dir}]
    file rename -force $folder/best_$file $folder/$file
  }
} else {
  foreach file [concat $stage_files 6_finish.txt] {
    set folder [expr {$file eq "6_finish.txt" ? $report_dir : $build_dir}]
    file delete $folder/best_$file
  }
}
set end_cells $best_cells
puts "eco: round $best_round kept"
puts [exec cat $report_dir/6_finish.txt]

# changed instances against the frozen database
set changes [open $report_dir/eco_changes.txt w]
dict for {key count} $eco_counts {
  puts $changes "eco $key $count"
}
set resized 0
set removed 0
set added 0
set moved 0
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  } elseif {[lindex [dict get $end_cells $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $end_cells $name] ne $cell} {
    incr moved
  }
}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  }
}
puts $changes "total resized $resized"
puts $changes "total removed $removed"
puts $changes "total added $added"
puts $changes "total moved $moved"
close $changes
puts [exec cat $report_dir/eco_changes.txt]
