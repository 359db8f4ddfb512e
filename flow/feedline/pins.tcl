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

set block [ord::get_db_block]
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
      west { set location [list 0.0 $offset] }
      east { set location [list $die_width $offset] }
      default { error "pins: unknown edge $edge" }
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

# A hop to the east neighbour must cross the plain channel straight, so
# every east pin needs its partner at the same height on the west edge.
set chains [expr {[llength [get_ports scan_in*]] / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set back [expr {$chain + $chains}]
  foreach {east west} [list "scan_in\[$chain\]" "scan_out\[$chain\]" "scan_out\[$back\]" "scan_in\[$back\]"] {
    if {[dict get $pin_edge $east] ne "east" || [dict get $pin_edge $west] ne "west"} {
      error "pins: $east must be on the east edge and $west on the west edge"
    }
    if {abs([dict get $pin_position $east] - [dict get $pin_position $west]) > 0.001} {
      error "pins: $east and $west do not face each other"
    }
  }
}

# West pins can only be reached through the SRAM channels, below the
# register band.
foreach name [dict keys $pin_edge] {
  if {[dict get $pin_edge $name] ne "west"} {
    continue
  }
  set y [dict get $pin_position $name]
  foreach sram $srams {
    set box [[$block findInst $sram] getBBox]
    set low [expr {[ord::dbu_to_microns [$box yMin]] - $::env(SRAM_REGISTER_BAND)}]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$y > $low - 1.0 && $y < $high + 1.0} {
      error "pins: $name at y $y lies beside $sram"
    }
  }
}
puts "pins: $ports placed from $::env(PIN_ORDER)"
