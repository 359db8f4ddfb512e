source flow/common/stage.tcl
source flow/common/spares.tcl
set ::clock_tree_built 1

# routed database of record, with its own technology
read_db $build_dir/start.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
keep_spare_pool

set block [ord::get_db_block]
set touched [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A spare that a fix takes, and its tie net, are kept no longer.
proc release {args} {
  foreach object $args {
    $object setDoNotTouch 0
  }
}

# A net of the design is named as the netlist writes it, with or without
# its escape. Only a plain name that the design lacks makes a new net, so
# that a mistyped name of the design stops the fix.
proc find_fix_net {name} {
  set block [ord::get_db_block]
  set plain [string trimleft $name \\]
  foreach candidate [list $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $plain]} {
    error "fix: no net $name"
  }
  puts "fix: new net $plain"
  return [odb::dbNet_create $block $plain]
}

# The fix file holds only these two commands, one connection a line. A
# spare input leaves its tie net when it is connected elsewhere, and a net
# that does not exist yet is made under the given name.
proc fix_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "fix: no pin $pin_name on $inst_name"
  }
  set net [find_fix_net $net_name]
  release $inst $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  puts "fix: $inst_name/$pin_name on $net_name"
}

proc fix_disconnect {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "fix: no pin $pin_name on $inst_name"
  }
  release $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  puts "fix: $inst_name/$pin_name open"
}

# A level whose own layout takes no change has no fix file.
if {$::env(FIX_FILE) ne ""} {
  source $::env(FIX_FILE)
}

# Only the touched nets are routed again. The cells, the fill and the
# wires of every other net stay, so the base layers do not change.
if {[dict size $touched] > 0} {
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/fix_route_drc.rpt
  check_antennas
}

# the base layers as they stood
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "fix: cells changed, not a metal-only fix: [lrange $changed 0 9]"
}
puts "fix: [dict size $touched] nets routed again, no cell changed"

global_connect
write_verilog $build_dir/6_finish.v
set ::stage 6_finish
write_stage
extract_corners
report_stage
