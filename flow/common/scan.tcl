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

# Chains take equal shares of the flops in vertical strips, west to east.
# Each chain runs south through the western half of its strip and back
# north through the eastern half, so that both ends lie near the scan
# pins on the north edge.
proc stitch_scan_chains {scan_master_name in_port out_port chains limit} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master_name} {
      set box [$inst getBBox]
      lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
  }
  set count [llength $flops]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  if {$per_chain > $limit} {
    error "scan: $count flops need $per_chain a chain, over the limit of $limit"
  }

  set flops [lsort -integer -index 1 $flops]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]

    set net [port_net $block "$in_port\[$chain\]"]
    foreach flop [concat $down $up] {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst Q]
    }
    drive_port $block "$out_port\[$chain\]" $net
    set longest [expr {max($longest, [llength $strip])}]
  }
  puts "scan: $count flops in $chains chains, longest $longest"
}
