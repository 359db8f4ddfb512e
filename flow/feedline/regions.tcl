proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# boxes in um, each {x0 y0 x1 y1}
proc make_region {block name insts boxes} {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set boxes [lmap box $boxes {lmap value $box {format %.2f $value}}]
  puts [format "regions: %s holds %d cells, %.0f um2, in %s" $name [llength $insts] [area_of $insts] $boxes]
}

# Synthesis flattens the design, and only registers, clock gates and
# macros keep the path of their module in their names. Logic gates join
# the module of the named cells nearest to them by connection, and gates
# that sit between two modules stay free.
proc module_of {name} {
  foreach {module prefixes} {lane_0 {g_lane[0].} lane_1 {g_lane[1].} middle {u_normalizer. u_projector. u_demodulator. u_tracker_datapath.}
                             north {u_link. u_ring_node.}} {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $module
      }
    }
  }
  return top
}

set owner [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string index $name 0] eq "_"} {
    lappend free $inst
  } else {
    dict set owner $inst [module_of $name]
  }
}
for {set round 0} {$round < 30 && [llength $free] > 0} {incr round} {
  set found [dict create]
  set left {}
  foreach inst $free {
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $owner $other_inst]} {
          dict set near [dict get $owner $other_inst] 1
        }
      }
    }
    if {[dict size $near] == 1} {
      dict set found $inst [lindex [dict keys $near] 0]
    } elseif {[dict size $near] == 0} {
      lappend left $inst
    }
  }
  set owner [dict merge $owner $found]
  set free $left
}
set members [dict create lane_0 {} lane_1 {} middle {} north {} top {}]
dict for {inst module} $owner {
  dict lappend members $module $inst
}

# The placer keeps every cell that belongs to no region out of all
# regions. The shared units sit in a band midway between the lanes, the
# link with the ring node under the north pins, and each lane between the
# middle band and its own SRAMs (lane 0 south, lane 1 north). Without a
# region of its own, lane 0's queue was drawn north of the middle band and
# lane 1's south of it, so gated groups of both lanes spanned the strip and
# set the depth of the clock tree. The cells of no region take the gaps on
# either side of the middle band. The read registers are fixed in the SRAM
# channels and join no region. The regions are removed after the rough
# placement, before buffers of the tree and of repairs are added.
set core_east [expr {$margin_x + $core_width}]
set core_south $core_y
set core_north [expr {$core_y + $core_height}]
set lane_west $column_east
set strip_width [expr {$core_east - $lane_west}]
proc band_height {insts} {
  return [expr {ceil([area_of $insts] / $::strip_width / $::env(REGION_DENSITY) / 3.78) * 3.78}]
}
foreach module {lane_0 lane_1} {
  set placeable {}
  foreach inst [dict get $members $module] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend placeable $inst
    }
  }
  dict set members $module $placeable
}
set outside [dict get $members top]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $owner $inst]} {
    lappend outside $inst
  }
}
set middle [dict get $members middle]
set north [dict get $members north]
set middle_height [band_height $middle]
set north_height [band_height $north]
set gap_height [band_height $outside]

# lanes share what is left in proportion to their area
set north_south [expr {$core_north - $north_height}]
set lane_area_0 [area_of [dict get $members lane_0]]
set lane_area_1 [area_of [dict get $members lane_1]]
set lane_rows [expr {floor(($north_south - $core_south - $middle_height - $gap_height) / 3.78)}]
set lane_height_0 [expr {round($lane_rows * $lane_area_0 / ($lane_area_0 + $lane_area_1)) * 3.78}]
set middle_south [expr {$core_south + $lane_height_0 + round($gap_height / 2 / 3.78) * 3.78}]
set middle_north [expr {$middle_south + $middle_height}]
set lane_south_1 [expr {$middle_north + $gap_height - round($gap_height / 2 / 3.78) * 3.78}]

make_region $block middle $middle [list [list $lane_west $middle_south $core_east $middle_north]]
make_region $block north $north [list [list $lane_west $north_south $core_east $core_north]]
make_region $block lane_0 [dict get $members lane_0] \
  [list [list $lane_west $core_south $core_east [expr {$core_south + $lane_height_0}]]]
make_region $block lane_1 [dict get $members lane_1] [list [list $lane_west $lane_south_1 $core_east $north_south]]
puts [format "regions: %d cells, %.0f um2, in no region" [llength $outside] [area_of $outside]]
