set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

# setup at the slow corner, hold at the fast one
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The scan enable is left free in layout, so that the shift paths get
# hold repair, although the functional constraints hold it at 0.
proc read_constraints {} {
  read_sdc $::build_dir/1_synth.sdc
  unset_case_analysis [get_ports scan_en]
  source $::env(SET_RC_TCL)
  scale_kit_rc
  scale_corner_rc
  set_dont_use $::env(LAYOUT_DONT_USE)
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}

# The platform's wire values are nominal, while sign-off extracts its slow
# corner with 12% more capacitance and its fast one with 12% less. The
# estimates of each corner are scaled alike, so that repairs see the wires
# that sign-off will time. A level may keep nominal estimates in its early
# stages.
proc scale_corner_rc {} {
  if {$::stage ni $::env(CORNER_RC_STAGES)} {
    return
  }
  set settings [open $::env(SET_RC_TCL)]
  set lines [split [read $settings] \n]
  close $settings
  foreach {corner scale} $::env(CORNER_RC_SCALE) {
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) (.*)$} $line -> command arguments]
          && [dict exists $arguments -capacitance]} {
        set capacitance [kit_capacitance $command [dict get $arguments -capacitance]]
        dict set arguments -capacitance [expr {$capacitance * $scale}]
        {*}$command {*}$arguments -corner $corner
      }
    }
  }
}

# The updated kit raises the capacitance of Metal1 to Metal5 by
# KIT_CAP_SCALE, and the wire estimates with it.
proc kit_capacitance {command capacitance} {
  if {$::env(KIT_CAP_SCALE) == 1.0 || ![regexp {^set_layer_rc -layer Metal[1-5]$|^set_wire_rc} $command]} {
    return $capacitance
  }
  return [expr {$capacitance * $::env(KIT_CAP_SCALE)}]
}

proc scale_kit_rc {} {
  if {$::env(KIT_CAP_SCALE) == 1.0} {
    return
  }
  set settings [open $::env(SET_RC_TCL)]
  set lines [split [read $settings] \n]
  close $settings
  foreach line $lines {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) (.*)$} $line -> command arguments]
        && [dict exists $arguments -capacitance]} {
      dict set arguments -capacitance [kit_capacitance $command [dict get $arguments -capacitance]]
      {*}$command {*}$arguments
    }
  }
}

# channel repeaters and the nets into them
# The net from a top register to its first repeater is left to repair,
# because the timing-driven placement can draw the register far from the
# repeater that the rough placement put beside it.
proc keep_channel_repeaters {} {
  set repeaters [get_cells -quiet channel_repeater*]
  if {[llength $repeaters] == 0} {
    return
  }
  set_dont_touch $repeaters
  set block [ord::get_db_block]
  foreach repeater $repeaters {
    set net [[[$block findInst [get_full_name $repeater]] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match channel_repeater* [[$driver getInst] getName]]
        || [[[$driver getInst] getMaster] isBlock]} {
      $net setDoNotTouch 1
    }
  }
}

# The rules are nominal. Every capacitance is scaled to the corner, as
# sign-off extracts it, and the timer reads each corner's own file.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::build_dir/$::stage.spef
  write_spef $nominal
  foreach {corner scale} $::env(CORNER_RC_SCALE) {
    set input [open $nominal]
    set output [open $::build_dir/${::stage}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $scale}] $unit"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $::build_dir/${::stage}_$corner.spef
  }
  file delete $nominal
}

proc write_stage {} {
  write_db $::build_dir/$::stage.odb.new
  write_def $::build_dir/$::stage.def
  write_sdc $::build_dir/$::stage.sdc
  file rename -force $::build_dir/$::stage.odb.new $::build_dir/$::stage.odb
}

proc report_stage {} {
  set report $::report_dir/$::stage.txt
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -digits 3 >> $report
  report_checks -path_delay min -digits 3 >> $report
  puts [exec cat $report]
}

# clock arrival at the slow corner
proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc read_register_arrival {sram} {
  set arrivals {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock_pin ne "NULL"} {
        lappend arrivals [clock_arrival $clock_pin]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# nets of a clock port's tree that no clock gate lies on, found from the
# port through buffers and inverters
proc ungated_clock_nets {block port} {
  set found [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# A frame buffer SRAM at the top is clocked ahead of its earliest read
# register, whose arrival the report gives.
proc report_frame_buffer_clocks {block file} {
  set report [open $file w]
  puts $report [format "%-60s %9s %9s %9s" sram registers sram advance]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $::env(MACROS) 0]} {
      continue
    }
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set clock_pin [[$load getInst] findITerm CLK]
        if {[$load isInputSignal] && $clock_pin ne "NULL"} {
          lappend arrivals [clock_arrival $clock_pin]
        }
      }
    }
    set registers [tcl::mathfunc::min {*}$arrivals]
    set sram_arrival [clock_arrival [$inst findITerm A_CLK]]
    puts $report [format "%-60s %9.3f %9.3f %9.3f" [$inst getName] $registers $sram_arrival \
      [expr {$registers - $sram_arrival}]]
  }
  close $report
  puts [exec cat $file]
}

proc report_sram_clocks {clock_pins file} {
  set report [open $file w]
  puts $report [format "%-60s %9s %9s %9s" sram registers sram advance]
  foreach iterm $clock_pins {
    set registers [read_register_arrival [$iterm getInst]]
    set sram_arrival [clock_arrival $iterm]
    puts $report [format "%-60s %9.3f %9.3f %9.3f" [[$iterm getInst] getName] $registers $sram_arrival \
      [expr {$registers - $sram_arrival}]]
  }
  close $report
  puts [exec cat $file]
}

# The timing repair's buffers can leave a net with more loads than the
# library's fanout limit, which repair_design would mend only together with
# the reset tree and the read registers' wires. The farthest loads above the
# limit go behind one new buffer instead.
proc split_fanout {block limit cell} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set by_distance {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load]
    }
    set moved {}
    foreach pair [lrange [lsort -real -decreasing -index 0 $by_distance] 0 [expr {[llength $loads] - $limit}]] {
      set load [lindex $pair 1]
      lappend moved [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $cell -load_pins $moved -buffer_name fanout_split -net_name fanout_split
    incr count
  }
  puts "fanout: $count nets split above a fanout of $limit"
}

# cells by name, with their cell and place, to find what a repair changed
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $cells
}

proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
