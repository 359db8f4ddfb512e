proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# the partition pin on the net of a top port, or nothing
proc partition_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
      return $iterm
    }
  }
  return ""
}

proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

# pins as the pin order gives them
set pin_edge [dict create]
set pin_position [dict create]
set order [open $::env(PIN_ORDER)]
foreach line [split [read $order] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  set names [lassign $line edge layer first pitch]
  set index 0
  foreach name [expand_pins $names] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name in the pin order is no port"
    }
    if {[dict exists $pin_edge $name]} {
      error "pins: $name placed twice"
    }
    set offset [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $offset 0.0] }
      north { set location [list $offset $die_height] }
      east { set location [list $die_width $offset] }
      default { error "pins: no pins planned on the $edge edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set pin_edge $name $edge
    dict set pin_position $name $offset
    incr index
  }
}
close $order

set ports [llength [$block getBTerms]]
if {[dict size $pin_edge] != $ports} {
  error "pins: [dict size $pin_edge] of $ports ports placed"
}

# Each IQ pin lies under the partition pin that it feeds, or at most four
# tracks beside it where a margin strap is in the way.
foreach name [ports_like {iq_*}] {
  set target [partition_pin $name]
  if {$target eq "" || [dict get $pin_edge $name] ne "south"} {
    error "pins: $name reaches no partition from the south edge"
  }
  set x [ord::dbu_to_microns [[$target getBBox] xCenter]]
  if {abs([dict get $pin_position $name] - $x) > 1.921} {
    error "pins: $name at x [dict get $pin_position $name] is not under its partition pin at x $x"
  }
}

# Chains 0 to 39 enter and leave u_feedline_3 at its east edge, so their
# pins face the partition's own pins across the east end, or lie one track
# beside them where a packetizer pin holds that track.
foreach name [ports_like {scan_in* scan_out*}] {
  set target [partition_pin $name]
  if {$target eq ""} {
    continue
  }
  set y [expr {round([ord::dbu_to_microns [[$target getBBox] yCenter]] / 0.42) * 0.42}]
  if {[dict get $pin_edge $name] ne "east" || abs([dict get $pin_position $name] - $y) > 0.421} {
    error "pins: $name does not face its partition pin at y $y"
  }
}

# retune and modulation ports over the arbiter at the north-east corner
foreach name [ports_like {mod_* retune_*}] {
  if {[dict get $pin_edge $name] ne "north" || [dict get $pin_position $name] < $east_end_x} {
    error "pins: $name lies outside the north edge of the east end"
  }
}
puts "pins: $ports placed from $::env(PIN_ORDER)"
