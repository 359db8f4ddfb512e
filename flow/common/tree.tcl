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
