# spare cell pool for metal-only fixes
# Every cluster holds the mix of SPARE_CELLS ({master count} pairs) and the
# tie cells for its inputs. All names start with SPARE_PREFIX, and the
# clusters are numbered in the order in which they are placed.

proc spare_row_pair {block x0 x1 y} {
  set best {}
  set best_distance inf
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      dict set rows [$box yMin] $row
    }
  }
  dict for {row_y row} $rows {
    set upper_y [[$row getBBox] yMax]
    if {![dict exists $rows $upper_y]} {
      continue
    }
    set distance [expr {abs($upper_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row [dict get $rows $upper_y]]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# centres of count parts of a unit's cells, cut along the longer side
proc unit_centres {block prefix count} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no cells of $prefix"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $points [expr {$part * [llength $points] / $count}] \
      [expr {($part + 1) * [llength $points] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    lappend centres [list $x $y $prefix]
  }
  return $centres
}

# One cluster in two rows centred on x, with its cells from west to east.
proc make_spare_cluster {block cluster x rows} {
  set db [ord::get_db]
  set prefix [format "%s%02d" $::env(SPARE_PREFIX) $cluster]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set cells {}
  foreach {master_name count} $::env(SPARE_CELLS) {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      lappend cells [list ${prefix}_[string map {sg13g2_ {}} $master_name]_$index $master]
    }
  }

  # tie cells, each for at most the library's fanout of inputs
  set inputs 0
  foreach cell $cells {
    foreach mterm [[lindex $cell 1] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set ties {}
  for {set index 0} {$index < ($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)} {incr index} {
    lappend ties [list ${prefix}_tie_$index $tie_master]
  }

  # cells and ties alternate between the two rows, so both come out alike
  set width 0
  foreach cell [concat $cells $ties] {
    incr width [[lindex $cell 1] getWidth]
  }
  set row_cells [list {} {}]
  set row_width [list 0 0]
  foreach cell [concat $cells $ties] {
    set side [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lset row_cells $side [concat [lindex $row_cells $side] [list $cell]]
    lset row_width $side [expr {[lindex $row_width $side] + [[lindex $cell 1] getWidth]}]
  }

  set insts {}
  foreach side {0 1} {
    set row [lindex $rows $side]
    set row_box [$row getBBox]
    set cell_x [expr {$x - [lindex $row_width $side] / 2}]
    set cell_x [expr {[$row_box xMin] + ($cell_x - [$row_box xMin]) / $site_width * $site_width}]
    foreach cell [lindex $row_cells $side] {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [$row_box yMin]
      $inst setPlacementStatus PLACED
      lappend insts $inst
      incr cell_x [$master getWidth]
    }
  }

  # every input of a spare, the clock and reset of a flop too, on a tie
  set tie_nets {}
  foreach tie $ties {
    set inst [$block findInst [lindex $tie 0]]
    set net [odb::dbNet_create $block [string map {_tie_ _tied_} [lindex $tie 0]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_nets $net
  }
  set loads 0
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      $iterm connect [lindex $tie_nets [expr {$loads / $::env(SPARE_TIE_FANOUT)}]]
      incr loads
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return $insts
}

# Clusters stand on a grid of SPARE_PITCH over each box (um) and at the
# centres of the units that units lists with their extra cluster counts.
# A grid point without two free rows within half a pitch, as on a macro,
# gets no cluster.
proc place_spare_pool {boxes units} {
  set block [ord::get_db_block]
  set pitch $::env(SPARE_PITCH)
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [ord::microns_to_dbu [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]] \
          [ord::microns_to_dbu [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]] grid]
      }
    }
  }
  # a unit's centre is drawn into the boxes, so that no cluster stands
  # where the level keeps spares out
  lassign [lindex $boxes 0] x_min y_min x_max y_max
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x_min [expr {min($x_min, $x0)}]
    set y_min [expr {min($y_min, $y0)}]
    set x_max [expr {max($x_max, $x1)}]
    set y_max [expr {max($y_max, $y1)}]
  }
  foreach {prefix count} $units {
    foreach centre [unit_centres $block $prefix $count] {
      lassign $centre x y
      set x [expr {min(max($x, [ord::microns_to_dbu $x_min]), [ord::microns_to_dbu $x_max])}]
      set y [expr {min(max($y, [ord::microns_to_dbu $y_min]), [ord::microns_to_dbu $y_max])}]
      lappend centres [list $x $y $prefix]
    }
  }

  # rows wide enough for half the cluster, with a tie cell for every
  # fanout of inputs on top
  set db [ord::get_db]
  set width 0
  set inputs 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    incr width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  incr width [expr {$ties * [[$db findMaster $::env(SPARE_TIE)] getWidth]}]
  set row_span [expr {$width / 2 + [ord::microns_to_dbu 4.0]}]
  set reach [ord::microns_to_dbu [expr {$pitch / 2.0}]]
  set cluster 0
  set report [open $::report_dir/spares.txt w]
  puts $report [format "%-8s %-22s %9s %9s %6s" cluster placed_for x_um y_um cells]
  foreach centre $centres {
    lassign $centre x y reason
    lassign [spare_row_pair $block [expr {$x - $row_span / 2}] [expr {$x + $row_span / 2}] $y] rows distance
    if {[llength $rows] == 0 || $distance > $reach} {
      puts [format "spares: no free rows near (%.1f, %.1f) um, no cluster there" \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    set insts [make_spare_cluster $block $cluster $x $rows]
    puts $report [format "%-8d %-22s %9.1f %9.1f %6d" $cluster $reason [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns [[[lindex $rows 1] getBBox] yMin]] [llength $insts]]
    incr cluster
  }
  close $report
  puts [exec cat $::report_dir/spares.txt]
  return $cluster
}

# The legalizer has placed the pool, which then keeps its places.
proc hold_spare_pool {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr count
    }
  }
  puts [format "spares: %d cells, %.0f um2, held in place" $count $area]
}

# A DEF keeps no dont-touch marks, so a database read from one keeps the
# pool from the repairs again by its names.
proc keep_spare_pool {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string first $::env(SPARE_PREFIX) [$net getName]] == 0} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $count cells kept"
}
