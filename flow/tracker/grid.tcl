add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# TopMetal2 straps run the length of the strip and are the block's supply
# pins. Vertical Metal4 straps take them down to the rails, because TopMetal2
# alone is too coarse to reach rows 3.78 um apart. TopMetal1 straps stand
# between the Metal4 straps and never overlap them, since a Metal4 to
# TopMetal1 joint along a strap would wall off every Metal5 track.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width $::env(M4_STRAP_WIDTH) \
  -pitch $::env(M4_STRAP_PITCH) -offset [expr {$::env(M4_STRAP_PITCH) / 4.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) \
  -pitch $::env(TM1_STRAP_PITCH) -offset [expr {$::env(TM1_STRAP_PITCH) / 2.0}]
# One pair runs in the bus channel and the others over the partitions.
# Rows stand above each frame buffer column, so a TopMetal2 strap across a
# column's top edge gets a via stack from a top Metal4 strap and another
# from an SRAM TopMetal1 strap 0.04 um beside it, and the cuts collide. The
# pair starts in the middle of the channel and moves by the least amount
# that keeps every strap the macro halo off each column top, and the bus
# pair inside the channel.
set strap_width $::env(TM2_STRAP_WIDTH)
set pair [expr {2 * $strap_width + $::env(TM2_STRAP_SPACING)}]
set pitch $::env(TM2_STRAP_PITCH)
set clearance $::env(MACRO_HALO)
set channel_floor [expr {$south_margin + $partition_height}]
set pair_floor [expr {$channel_floor + ($bus_channel - $pair) / 2.0}]
set column_tops {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set x [$box xMin]
  set top [ord::dbu_to_microns [$box yMax]]
  if {![dict exists $column_tops $x] || [dict get $column_tops $x] < $top} {
    dict set column_tops $x $top
  }
}
set column_tops [lsort -real -unique [dict values $column_tops]]

proc pair_crossings {pair_floor pair pitch clearance edges} {
  set count 0
  foreach edge $edges {
    set bottom [expr {$pair_floor + floor(($edge + $clearance - $pair_floor) / $pitch) * $pitch}]
    if {$bottom + $pair > $edge - $clearance} {
      incr count
    }
  }
  return $count
}

set shifts {0.0}
foreach edge $column_tops {
  set bottom [expr {$pair_floor + floor(($edge + $clearance - $pair_floor) / $pitch) * $pitch}]
  lappend shifts [expr {$edge + $clearance - $bottom}] [expr {$edge - $clearance - $bottom - $pair}]
}
set shift ""
foreach candidate [lsort -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $shifts] {
  set lowest [expr {$pair_floor + $candidate}]
  if {$lowest >= $channel_floor + $clearance && $lowest + $pair <= $die_height - $clearance
      && [pair_crossings $lowest $pair $pitch $clearance $column_tops] == 0} {
    set shift $candidate
    break
  }
}
if {$shift eq ""} {
  error "grid: no TopMetal2 pitch offset clears the frame buffer column tops at [join $column_tops {, }] um"
}
set pair_floor [expr {$pair_floor + $shift}]
puts [format "grid: TopMetal2 pairs from y %.2f um every %.2f um, moved %.2f um off the column tops at %s um" \
  $pair_floor $pitch $shift [join $column_tops {, }]]
set first_strap [expr {$pair_floor + $strap_width / 2.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width \
  -spacing $::env(TM2_STRAP_SPACING) -pitch $pitch \
  -offset [expr {$first_strap - floor($first_strap / $pitch) * $pitch}]
# A pair of its own feeds the IQ buffers' rows in the south margin. It
# starts one Metal3 track above the die edge and ends 2.4 um under the
# partitions, because its vias to the Metal4 straps may not come nearer to
# the partitions' TopMetal1 pins. Its straps stay at most 5 um wide, so
# TM2.bR does not apply.
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(MARGIN_STRAP_WIDTH) \
  -spacing $::env(MARGIN_STRAP_SPACING) -pitch $die_height -number_of_straps 1 \
  -offset [expr {0.42 + $::env(MARGIN_STRAP_WIDTH) / 2.0}]
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# gaps in the frame buffer columns
# Metal4 is blocked between the SRAMs of a column and under its lowest
# SRAM, where no rows stand. A piece of a top strap left there under a
# TopMetal2 strap got a via stack 0.04 um off that of an SRAM TopMetal1
# strap, and the cuts collided.
set metal4 [[$db getTech] findLayer Metal4]
set columns {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
dict for {span boxes} $columns {
  lassign $span x_min x_max
  set boxes [lsort -integer -index 0 $boxes]
  odb::dbObstruction_create $block $metal4 $x_min 0 $x_max [lindex $boxes 0 0]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    odb::dbObstruction_create $block $metal4 $x_min [lindex $lower 1] $x_max [lindex $upper 0]
  }
}

# partitions, joined at their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The SRAMs lie on their side, so their Metal4 supply pins run east to
# west, and TopMetal1 straps of their own cross them and reach TopMetal2.
define_pdn_grid -name sram -macro -cells [lindex $::env(MACROS) 0] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width $::env(SRAM_STRAP_WIDTH) \
  -pitch $::env(SRAM_STRAP_PITCH) -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $::report_dir/2_floorplan_vias.rpt

# wider straps over the partitions
# Where TM2_STRAP_WIDEN asks for it, each strap of a pair over the partitions
# grows by that much away from its partner, from the west edge of the first
# partition to the east edge of the last. The pairs keep their shapes at
# both ends of the strip, where the chip's grid joins them, and in the east
# end, where the frame buffer column tops and the bus channel leave no room.
set widen [ord::microns_to_dbu $::env(TM2_STRAP_WIDEN)]
if {$widen > 0} {
  set partition_boxes [lmap name $partitions {[$block findInst $name] getBBox}]
  set west [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
  set width [ord::microns_to_dbu $::env(TM2_STRAP_WIDTH)]
  set spacing [ord::microns_to_dbu $::env(TM2_STRAP_SPACING)]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] == $width
            && [$box yMax] < $top} {
          lappend straps [list $net_name $swire [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set count 0
  foreach strap $straps {
    lassign $strap net_name swire y_min y_max
    set below 0
    foreach other $straps {
      if {[lindex $other 0] ne $net_name && [lindex $other 2] == $y_max + $spacing} {
        set below 1
      }
    }
    if {$below} {
      odb::dbSBox_create $swire [[$db getTech] findLayer TopMetal2] $west [expr {$y_min - $widen}] $east $y_max STRIPE
    } else {
      odb::dbSBox_create $swire [[$db getTech] findLayer TopMetal2] $west $y_min $east [expr {$y_max + $widen}] STRIPE
    }
    incr count
  }
  puts [format "grid: %d TopMetal2 straps over the partitions widened by %.1f um" $count $::env(TM2_STRAP_WIDEN)]
}

# IQ pins clear of the margin straps
# The Metal4 straps of the margin rows cross the band of IQ pins. The pin
# order keeps every pin half a micron off them, and the wire from its
# buffer to the partition takes the jog.
set clearance [ord::microns_to_dbu 0.5]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4"
          || [$box yMin] >= [ord::microns_to_dbu $south_margin]} {
        continue
      }
      foreach name [ports_like {iq_*}] {
        set pin [[$block findBTerm $name] getBBox]
        if {[$pin xMax] > [$box xMin] - $clearance && [$pin xMin] < [$box xMax] + $clearance} {
          error "pins: $name lies on a margin strap at x [ord::dbu_to_microns [$box xMin]]"
        }
      }
    }
  }
}
