# Each flop is rebuilt on its scan twin under the same name, because
# swapMaster refuses masters whose pins differ.
proc swap_scan_flops {scan_master_name enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_master_name]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set scan_pins {}
  foreach mterm [$scan_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend scan_pins [$mterm getName]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $scan_master || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[$master findMTerm GCLK] ne "NULL" || [$master getType] ne "CORE"} {
      continue
    }
    lappend flops $inst
  }

  foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[lsearch -exact $scan_pins $pin] < 0} {
        error "flop $name ([[$inst getMaster] getName]) has pin $pin that $scan_master_name lacks"
      }
      lappend connections $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
  }
  puts "scan: [llength $flops] flops now $scan_master_name"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The tie cell that held a scan output low goes with the port's old net.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Chain k runs from scan_in[k] to scan_out[k], wherever these stand. The
# flops of each zone between the given x edges (um) are cut into bands of
# equal count from south to north, and the bands go to the chains in the
# order of their pins' height, so that every chain takes a share of each
# zone near its own height. Each chain then runs in x from its input pin
# towards its output pin.
proc stitch_scan_chains {scan_master_name in_port out_port chains limit {zone_edges {}}} {
  set block [ord::get_db_block]
  set edges [lmap edge $zone_edges {ord::microns_to_dbu $edge}]
  set zones [lrepeat [expr {[llength $edges] + 1}] {}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master_name} {
      continue
    }
    set box [$inst getBBox]
    set zone 0
    foreach edge $edges {
      if {[$box xCenter] >= $edge} {
        incr zone
      }
    }
    lset zones $zone [concat [lindex $zones $zone] [list [list $inst [$box xCenter] [$box yCenter]]]]
    incr count
  }

  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [port_location $block "$in_port\[$chain\]"] in_x in_y
    lassign [port_location $block "$out_port\[$chain\]"] out_x out_y
    lappend ends [list $chain [expr {($in_y + $out_y) / 2}] [expr {$out_x >= $in_x}]]
  }
  set ends [lsort -integer -index 1 $ends]

  set members [lrepeat $chains {}]
  foreach zone $zones {
    set zone [lsort -integer -index 2 $zone]
    set size [llength $zone]
    set band 0
    foreach end $ends {
      set chain [lindex $end 0]
      set first [expr {$band * $size / $chains}]
      set last [expr {($band + 1) * $size / $chains - 1}]
      lset members $chain [concat [lindex $members $chain] [lrange $zone $first $last]]
      incr band
    }
  }

  set longest 0
  foreach end $ends {
    lassign $end chain height eastward
    set order [expr {$eastward ? "-increasing" : "-decreasing"}]
    set strip [lsort -integer $order -index 1 [lindex $members $chain]]
    if {[llength $strip] > $limit} {
      error "scan: chain $chain holds [llength $strip] flops, over the limit of $limit"
    }

    set net [port_net $block "$in_port\[$chain\]"]
    foreach flop $strip {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst Q]
    }
    drive_port $block "$out_port\[$chain\]" $net
    set longest [expr {max($longest, [llength $strip])}]
  }
  puts "scan: $count flops in $chains chains, longest $longest"
}
