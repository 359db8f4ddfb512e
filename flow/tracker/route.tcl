source flow/common/stage.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]

# antenna diodes at the partitions
# The partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs or the long wires from its outputs. A
# diode stands beside each input that a top cell drives and beside each
# top gate that a partition output drives. The scan hops and the IQ
# buffers' nets are left out, because a partition drives them or they are a
# few microns long.
proc add_diode {net x y} {
  set name "antenna_diode_$::diodes"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  # the channel links are kept from repair, but take their diodes
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] ne $::env(PARTITION)} {
          if {[[[$term getInst] getBBox] yMax] <= [[$inst getBBox] yMin]} {
            break
          }
          set box [$iterm getBBox]
          add_diode $net [$box xMin] [$box yMax]
          break
        }
      }
    } else {
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::env(PARTITION)} {
          set box [[$term getInst] getBBox]
          add_diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "antenna: $diodes diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_route_congestion.rpt

# The IQ nets stay as placed, because a repair buffer on them could only
# stand far away in the east end.
set_dont_touch [get_nets iq_*]
keep_channel_repeaters
estimate_parasitics -global_routing
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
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
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_ROUTED_MARGIN)
  detailed_route -output_drc $report_dir/5_route_drc.rpt
}
check_antennas

extract_corners
report_stage
if {$::env(SRAM_CLOCK_ADVANCE) > 0} {
  report_frame_buffer_clocks [ord::get_db_block] $report_dir/5_route_sram_clock.txt
}
write_stage
