proc place_pin_row {names edge x_low x_high} {
  set spacing [expr {($x_high - $x_low) / [llength $names]}]
  if {$spacing < $::env(PIN_PITCH)} {
    error "pins: [llength $names] pins do not fit on the $edge edge"
  }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {round(($x_low + ($index + 0.5) * $spacing) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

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

# pins only east of the SRAM column, over the lanes
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set pins_west [expr {$margin_x + $sram_width + 10.0}]
set pins_east [expr {$die_width - 10.0}]

# samples from the channelizer, lane by lane
set south {}
foreach lane {0 1} {
  lappend south "iq_valid\[$lane\]" "iq_sync\[$lane\]"
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend south "iq_i\[$bit\]"
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend south "iq_q\[$bit\]"
  }
}
place_pin_row $south south $pins_west $pins_east

# bus channel, inputs to the west and outputs to the east
set north [ports_like {scan_in* seq_* rn_in_* clk rst_n test_mode scan_en rt_credit rt_sent rt_valid rt_data* fb_* rn_out_* scan_out*}]
place_pin_row $north north $pins_west $pins_east

set placed [llength [concat $south $north]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
