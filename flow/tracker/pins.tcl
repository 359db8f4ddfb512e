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

# $edge is north or east; a row runs west to east or south to north
proc place_pin_row {names edge low high} {
  set spacing [expr {($high - $low) / [llength $names]}]
  if {$spacing < $::env(PIN_PITCH)} {
    error "pins: [llength $names] pins do not fit on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $spacing}]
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

# iq samples, each right under the partition pin that it feeds
set placed 0
foreach name [ports_like {iq_*}] {
  set net [[$block findBTerm $name] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION)} {
      set target $iterm
    }
  }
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
place_pin_row $north north [expr {$east_end_x + 20.0}] [expr {$die_width - 20.0}]

# packetizer stream beside the frame buffer column
set sram_top [ord::dbu_to_microns [[[$block findInst [lindex $srams end]] getBBox] yMax]]
set stream [ports_like {pkt_ready pkt_valid pkt_sof pkt_data*}]
place_pin_row $stream east $::env(SRAM_PIN_CHANNEL) $sram_top

# ring host, clocks, resets and test pins above it
# The scan pins come last, nearest the bus channel that takes chains 0 to 39
# west to u_feedline_0 and back from the east partition.
set control [ports_like {ring_req_* ring_rsp_* ring_clk ring_rst_n clk rst_n test_mode scan_en scan_out* scan_in*}]
place_pin_row $control east [expr {$sram_top + 20.0}] [expr {$die_height - 10.0}]

set placed [expr {$placed + [llength [concat $north $stream $control]]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
