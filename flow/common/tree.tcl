# sinks behind the buffers of a net, with the buffers that lead to them
proc net_sinks {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && [$inst isDoNotTouch] == 0} {
      lappend buffers $inst
      net_sinks [[$inst findITerm X] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

# Cuts the sinks at the longer side of their box, in shares that keep
# every part near the same size.
proc split_sinks {sinks parts} {
  if {$parts == 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first_parts) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Each level takes as few parts as leave every part within a full tree of
# fanout 8 below it.
proc tree_parts {count} {
  set below 1
  while {$below * 8 < $count} {
    set below [expr {$below * 8}]
  }
  return [expr {($count + $below - 1) / $below}]
}

proc build_tree {block net sinks prefix} {
  if {[llength $sinks] <= 8} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  foreach group [split_sinks $sinks [tree_parts [llength $sinks]]] {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count)}]
    set name "${prefix}_[incr ::tree_count]"
    set master [expr {$count <= 8 ? $::env(RESET_LEAF_BUFFER) : $::env(RESET_BUFFER)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    build_tree $block $output $group $prefix
  }
}

# A balanced buffer tree from an input port to all the sinks behind it,
# in place of whatever buffering the net had. The caller keeps its nets
# from the repairs, which string long chains of buffers on a net with
# thousands of sinks.
proc buffer_port_tree {port prefix} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  set buffers {}
  net_sinks $net sinks buffers
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set located {}
  foreach sink $sinks {
    $sink disconnect
    lassign [$sink getAvgXY] found x y
    lappend located [list $sink $x $y]
  }

  set ::tree_count 0
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_BUFFER)] ${prefix}_root]
  $root setLocation [$box xCenter] [expr {[$box yCenter] - [ord::microns_to_dbu 10]}]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${prefix}_root_net]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  build_tree $block $root_net $located $prefix
  puts "tree: $port drives [llength $sinks] sinks through [expr {$::tree_count + 1}] buffers, [llength $buffers] removed"
}

# first cells behind the clock port and the clock gates
# The builder places the first cell of a gated branch at the branch's sinks,
# so the drive-1 gate drove the whole wire to it. That cell is moved beside
# its gate, which leaves it the wire. With ports 1 the root buffer is moved
# halfway to the clock port, which shares the wire between the port's driver
# and the root.
proc move_branch_roots {block ports} {
  set moved_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      lassign [$driver getAvgXY] found x y
    } elseif {$ports && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    # A gate that drives several cells of its branch gets a buffer beside it.
    set tree_loads 1
    foreach load $loads {
      if {[[$load getInst] findITerm CLK] ne "NULL" || [[[$load getInst] getMaster] isBlock]} {
        set tree_loads 0
      }
    }
    if {$driver ne "NULL" && [llength $loads] > 1 && $tree_loads} {
      set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_gate_buffer -net_name clock_gate_net]
      lappend moved_cells [$block findInst [get_full_name $buffer]]
      continue
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm CLK] ne "NULL"} {
      continue
    }
    set cell [[lindex $loads 0] getInst]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL" || [[$cell getMaster] isBlock]} {
      continue
    }
    if {$driver eq "NULL"} {
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {($x + $cell_x) / 2}]
      set y [expr {($y + $cell_y) / 2}]
    }
    $cell setLocation $x $y
    lappend moved_cells $cell

    # A drive-1 gate into an inv_8 (21 fF) read 155 ps at the slow corner,
    # so such a gate drives a small buffer first.
    if {$driver ne "NULL" && [[$cell getMaster] getName] eq "sg13g2_inv_8"} {
      set buffer [insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_gate_buffer -net_name clock_gate_net]
      lappend moved_cells [$block findInst [get_full_name $buffer]]
    }

    # A branch whose loads lie far from its gate gets a repeater halfway,
    # so that the moved cell does not drive the whole wire alone.
    set output [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]]
    set loads_x 0
    set loads_y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        incr loads_x $load_x
        incr loads_y $load_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set loads_x [expr {$loads_x / $count}]
    set loads_y [expr {$loads_y / $count}]
    if {abs($loads_x - $x) + abs($loads_y - $y) > [ord::microns_to_dbu $::env(CTS_BRANCH_REPEATER_DISTANCE)]} {
      set repeater [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [[$output getNet] getName]] \
        -location [list [ord::dbu_to_microns [expr {($x + $loads_x) / 2}]] [ord::dbu_to_microns [expr {($y + $loads_y) / 2}]]] \
        -buffer_name clock_branch_repeater -net_name clock_branch_net]
      lappend moved_cells [$block findInst [get_full_name $repeater]]
    }
  }
  puts "cts: [llength $moved_cells] cells moved beside the clock port and gates, or put halfway to their loads"
  return $moved_cells
}
