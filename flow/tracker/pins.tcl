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

# $edge is north or east, and a row runs west to east or south to north
# over one or more spans {low high} of that edge
proc place_pin_row {names edge spans} {
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set spacing [expr {$length / [llength $names]}]
  if {$spacing < $::env(PIN_PITCH)} {
    error "pins: [llength $names] pins do not fit on the $edge edge"
  }
  set index 0
  foreach name $names {
    set offset [expr {($index + 0.5) * $spacing}]
    foreach span $spans {
      set along [expr {[lindex $span 0] + $offset}]
      set offset [expr {$offset - ([lindex $span 1] - [lindex $span 0])}]
      if {$offset < 0.0} {
        break
      }
    }
    if {$edge eq "north"} {
      set location [list [expr {round($along / 0.48) * 0.48}] $::die_height]
      set layer $::env(PIN_LAYER_VERTICAL)
    } else {
      set location [list $::die_width [expr {round($along / 0.42) * 0.42}]]
      set layer $::env(PIN_LAYER_HORIZONTAL)
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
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

# iq samples, each right under the partition pin that it feeds
set placed 0
foreach name [ports_like {iq_*}] {
  set target [partition_pin $name]
  if {$target eq ""} {
    error "pins: $name reaches no partition"
  }
  set box [$target getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0] -force_to_die_boundary
  incr placed
}

# retune and modulation ports over the arbiter at the north-east corner
set north [ports_like {mod_* retune_ready retune_valid retune_data*}]
place_pin_row $north north [list [list [expr {$east_end_x + 20.0}] [expr {$die_width - 20.0}]]]

# packetizer stream beside the east column of the frame buffer
set sram_top 0.0
foreach name $srams {
  set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMax]])}]
}
set stream [ports_like {pkt_ready pkt_valid pkt_sof pkt_data*}]
place_pin_row $stream east [list [list 10.0 [expr {$sram_top - 10.0}]]]

# Chains 0 to 39 enter and leave u_feedline_3 at its east edge, so their
# pins face the partition's own pins across the east end.
set scan_low $die_height
set scan_high 0.0
foreach name [ports_like {scan_in* scan_out*}] {
  set target [partition_pin $name]
  if {$target eq ""} {
    continue
  }
  set box [$target getBBox]
  set y [expr {round([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / 0.42) * 0.42}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $die_width $y] \
    -force_to_die_boundary
  set scan_low [expr {min($scan_low, $y)}]
  set scan_high [expr {max($scan_high, $y)}]
  incr placed
}

# ring host, clocks, resets, test pins and the top's own chains above the
# column, around the band of the partition's scan pins
set spans {}
set low [expr {$sram_top + 20.0}]
set high [expr {$die_height - 10.0}]
if {$scan_high > $scan_low} {
  foreach span [list [list $low [expr {$scan_low - 5.0}]] [list [expr {$scan_high + 5.0}] $high]] {
    if {[lindex $span 1] - [lindex $span 0] > 10.0} {
      lappend spans $span
    }
  }
} else {
  lappend spans [list $low $high]
}
set control [ports_like {ring_req_* ring_rsp_* ring_clk ring_rst_n clk rst_n test_mode scan_en}]
foreach name [ports_like {scan_out* scan_in*}] {
  if {[partition_pin $name] eq ""} {
    lappend control $name
  }
}
place_pin_row $control east $spans

set placed [expr {$placed + [llength [concat $north $stream $control]]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
