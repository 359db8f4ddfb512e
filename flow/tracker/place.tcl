source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# rough placement to order the scan chains by location
global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# the port that clocks a flop, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# top chains 40 to 45
# A chain holds one clock domain, so the domains share the chains in
# proportion to their flops. Within a domain the chains take vertical
# strips from west to east and run down and back up each strip.
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set box [$inst getBBox]
  dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst [$box xCenter] [$box yCenter]]
}
set total 0
dict for {clock flops} $domains {
  if {$clock eq ""} {
    error "scan: [llength $flops] flops such as [[lindex $flops 0 0] getName] have no clock port"
  }
  incr total [llength $flops]
}

set chain $::env(SCAN_FIRST_CHAIN)
set last_chain [expr {$chain + $::env(SCAN_CHAINS) - 1}]
set clocks [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}}}} [dict keys $domains]]
set chains_left $::env(SCAN_CHAINS)
foreach clock $clocks {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  if {$clock eq [lindex $clocks end]} {
    set share $chains_left
  } else {
    set share [expr {max(1, round(double($::env(SCAN_CHAINS)) * $count / $total))}]
  }
  set chains_left [expr {$chains_left - $share}]
  if {($count + $share - 1) / $share > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan: $count flops of $clock in $share chains, over the limit of $::env(SCAN_CHAIN_LIMIT)"
  }

  for {set strip 0} {$strip < $share} {incr strip} {
    set flops_of_strip [lrange $flops [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
    set half [expr {[llength $flops_of_strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $flops_of_strip 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 2 [lrange $flops_of_strip $half end]]]

    # The chain must not end on the first stage of a synchronizer, or
    # scan_out would follow a possibly metastable flop.
    set last [lindex $order end 0]
    if {[string match {*.meta$*} [$last getName]] || [string match {*reset.stage?0?*} [$last getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set net [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst Q]
    }
    drive_port $block "scan_out\[$chain\]" $net
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
if {$chain != $last_chain + 1} {
  error "scan: chains end at [expr {$chain - 1}], not $last_chain"
}

# channel repeaters
# Each partition output that leaves for the top gets a repeater beside its
# pin, so that the pin sees the load of its budget, and one more every pitch
# along the bus channel towards its loads, as the channel's derivation
# assumes. They are placed before the timing-driven placement and held
# there, so that the link registers are drawn to the last one. Repair would
# swap them for small cells and put its own on the long wires, so the
# repeaters and the nets into them are kept from it.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  }
}
set east_end 0
foreach inst $partitions {
  set east_end [expr {max($east_end, [[$inst getBBox] xMax])}]
}
set repeater_master [$db findMaster $::env(CHANNEL_REPEATER)]
set repeater_width [$repeater_master getWidth]
set pitch [ord::microns_to_dbu $::env(CHANNEL_REPEATER_PITCH)]

# The links of a partition take the channel's rows in turn, so that the
# repeaters of neighbouring pins stand side by side.
set channel_floor [[[lindex $partitions 0] getBBox] yMax]
set channel_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $channel_floor && $y ni $channel_rows} {
    lappend channel_rows $y
    set row_orient($y) [$row getOrient]
  }
}
set channel_rows [lrange [lsort -integer $channel_rows] 0 [expr {$::env(BUS_CHANNEL_ROWS) - 1}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc sites_taken {row first count} {
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[info exists ::taken($row,$site)]} {
      return 1
    }
  }
  return 0
}

# first place in a row at or east of x that no repeater covers yet
proc free_x {row x} {
  set sites [expr {($::repeater_width + $::site_width - 1) / $::site_width}]
  set first [expr {$x / $::site_width}]
  while {[sites_taken $row $first $sites]} {
    incr first
  }
  for {set site $first} {$site < $first + $sites} {incr site} {
    set ::taken($row,$site) 1
  }
  return [expr {$first * $::site_width}]
}

set repeaters 0
set links 0
foreach inst $partitions {
  set row_index 0
  foreach iterm [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$inst getITerms]] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }

    # A link to the top runs to the east end, wherever the rough placement
    # has put its register.
    set start_x [[$iterm getBBox] xCenter]
    set target_x ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} {
        continue
      }
      set x [[$load getBBox] xCenter]
      if {[[[$load getInst] getMaster] getName] ne $::env(PARTITION)} {
        set x [expr {max($x, $east_end)}]
      }
      if {$target_x eq "" || abs($x - $start_x) > abs($target_x - $start_x)} {
        set target_x $x
      }
    }
    if {$target_x eq ""} {
      continue
    }
    set span [expr {abs($target_x - $start_x)}]
    set direction [expr {$target_x >= $start_x ? 1 : -1}]
    set row [expr {$row_index % [llength $channel_rows]}]
    set y [lindex $channel_rows $row]
    incr row_index

    set link_net [$net getName]
    set offset 0
    while {$offset == 0 || $offset < $span} {
      set x [expr {($start_x + $direction * $offset - $repeater_width / 2) / $site_width * $site_width}]
      set x [free_x $row $x]
      set repeater [insert_buffer -buffer_cell $::env(CHANNEL_REPEATER) -net $link_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name channel_repeater \
        -net_name channel_link]
      set repeater [$block findInst [get_full_name $repeater]]
      $repeater setOrient $row_orient($y)
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
      set link_net [[[$repeater findITerm X] getNet] getName]
      incr repeaters
      incr offset $pitch
    }
    incr links
  }
}

# The links from the top to the partitions run the other way, from the east
# end along the channel. Each repeater takes the loads west of it, so that a
# broadcast to all four partitions shares one chain.
set inputs 0
set done {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || $net in $done
        || [[$iterm getBBox] yMax] < $channel_floor - [ord::microns_to_dbu 1.0] || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend done $net
    # A link register may feed a few cells of its own beside it. The reset
    # feeds all the top's flops and is left to repair.
    set driver ""
    set top_loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[[[$term getInst] getMaster] getName] ne $::env(PARTITION)} {
        incr top_loads
      }
    }
    if {$driver eq "" || $top_loads > 8 || [[[$driver getInst] getMaster] getName] eq $::env(PARTITION)
        || [string match channel_repeater* [[$driver getInst] getName]]} {
      continue
    }
    set start_x [expr {min([[$driver getBBox] xCenter], $east_end)}]
    set row [expr {$inputs % [llength $channel_rows]}]
    set y [lindex $channel_rows $row]
    set link_net $net
    for {set offset 0} {1} {incr offset $pitch} {
      set x [expr {($start_x - $offset - $repeater_width / 2) / $site_width * $site_width}]
      set loads {}
      foreach term [$link_net getITerms] {
        if {[$term isInputSignal] && [[$term getBBox] xCenter] < $x} {
          lappend loads [get_pins [string map {[ \\[ ] \\]} [$term getName]]]
        }
      }
      if {[llength $loads] == 0} {
        break
      }
      set x [free_x $row $x]
      set repeater [insert_buffer -buffer_cell $::env(CHANNEL_REPEATER) -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name channel_repeater \
        -net_name channel_link]
      set repeater [$block findInst [get_full_name $repeater]]
      $repeater setOrient $row_orient($y)
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
      set link_net [[$repeater findITerm X] getNet]
      incr repeaters
    }
    incr inputs
  }
}
puts "channel: $repeaters repeaters ($::env(CHANNEL_REPEATER), every $::env(CHANNEL_REPEATER_PITCH) um) on $links partition outputs and $inputs nets into the partitions"
keep_channel_repeaters

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# spare pool over the east end's rows, clear of the bus channel
set die [$block getDieArea]
place_spare_pool [list [list [expr {[ord::dbu_to_microns $east_end] + $::env(PLAIN_CHANNEL) / 2.0}] \
  [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]] \
  $::env(SPARE_UNITS)

# port buffers
# The IQ ports are left to the next step, which puts their buffers in the
# south margin.
# A scan chain can end on a link register, whose net is kept from repair,
# so the output ports are freed for their buffers and kept again after.
set_dont_touch [get_nets iq_*]
unset_dont_touch [get_nets -of_objects [all_outputs]]
buffer_ports -inputs -outputs
keep_channel_repeaters
unset_dont_touch [get_nets iq_*]

# IQ buffers right above their pins
set iq_buffer_cell $::env(IQ_BUFFER)
set half_width [expr {[ord::dbu_to_microns [[$db findMaster $iq_buffer_cell] getWidth]] / 2.0}]
foreach bterm [$block getBTerms] {
  if {![string match iq_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {[ord::dbu_to_microns [$box xCenter]] - $half_width}]
  insert_buffer -buffer_cell $iq_buffer_cell -net [[$bterm getNet] getName] -location [list $x 0.0] \
    -buffer_name iq_buffer -net_name iq_buffered
}

# Repair must leave the IQ nets on both sides of the buffers alone, because
# a repair buffer on them could only stand far away in the east end.
set_dont_touch [get_nets iq_*]
set_dont_touch [get_cells iq_buffer*]

estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) {*}$::env(REPAIR_TOOL_OPTIONS)
detailed_placement
hold_spare_pool
improve_placement
check_placement -verbose

# distance of the IQ buffers from their pins
set farthest 0
set buffers 0
foreach bterm [$block getBTerms] {
  if {![string match iq_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set distance [expr {abs([[$iterm getBBox] xCenter] - [[$bterm getBBox] xCenter]) + [[$iterm getBBox] yCenter]}]
    set farthest [expr {max($farthest, $distance)}]
    incr buffers
  }
}
puts [format "iq: %d port buffers, the farthest %.2f um from its pin" $buffers [ord::dbu_to_microns $farthest]]

# bus channel track check
# Every net that crosses the east edge of a partition above its north edge
# takes one Metal3 or Metal5 track of the bus channel there. A track that a
# supply wire or via touches anywhere along the partitions is no use to a
# long link, so it is not counted.
set channel_floor 0
set channel_west [[$block getDieArea] xMax]
set channel_east 0
foreach inst $partitions {
  set box [$inst getBBox]
  set channel_floor [expr {max($channel_floor, [$box yMax])}]
  set channel_west [expr {min($channel_west, [$box xMin])}]
  set channel_east [expr {max($channel_east, [$box xMax])}]
}

proc supply_boxes {block layer_name} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend boxes [list [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] \
              [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}]]
          }
        }
      }
    }
  }
  return $boxes
}

set tracks 0
set blocked 0
foreach layer_name {Metal3 Metal5} {
  set layer [[$db getTech] findLayer $layer_name]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set boxes {}
  foreach box [supply_boxes $block $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $channel_west && $x0 < $channel_east && $y1 > $channel_floor} {
      lappend boxes $box
    }
  }
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y <= $channel_floor} {
      continue
    }
    incr tracks
    foreach box $boxes {
      if {$y > [lindex $box 1] - $reach && $y < [lindex $box 3] + $reach} {
        incr blocked
        break
      }
    }
  }
}
set free [expr {$tracks - $blocked}]
puts "tracks: $tracks Metal3 and Metal5 tracks in the bus channel, $blocked of them blocked by the supply grid"

proc pin_x {term} {
  set box [$term getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set report [open $report_dir/3_place_tracks.txt w]
set worst 0.0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
  set cut [[$inst getBBox] xMax]
  set nets 0
  set links 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    set high 0
    set link 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbITerm* $term] && [[[$term getInst] getMaster] getName] eq $::env(PARTITION)} {
        set link 1
      }
      set x [pin_x $term]
      set box [$term getBBox]
      if {$x < $cut} {
        set west 1
      } else {
        set east 1
      }
      if {[$box yMax] >= $channel_floor} {
        set high 1
      }
    }
    if {$west && $east && $high} {
      incr nets
      incr links $link
    }
  }
  set use [expr {100.0 * $nets / $free}]
  set worst [expr {max($worst, $use)}]
  set line [format "tracks: %s east edge at x %.2f, %d nets (%d at partition pins) on %d free Metal3 and Metal5 tracks (%d blocked), %.1f%%" \
    [$inst getName] [ord::dbu_to_microns $cut] $nets $links $free $blocked $use]
  puts $line
  puts $report $line
}
close $report
if {$worst > 100.0 * $::env(TRACK_LIMIT)} {
  error [format "tracks: bus channel at %.1f%%, over %.0f%%" $worst [expr {100.0 * $::env(TRACK_LIMIT)}]]
}

estimate_parasitics -placement
report_stage
write_stage
