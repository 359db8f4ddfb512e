set mode $::env(MODE)
set corner $::env(CORNER)
set limit [expr {$::env(SLEW_LIMIT_PS) / 1000.0}]
set shown [expr {[info exists ::env(SLEW_PINS_SHOWN)] ? $::env(SLEW_PINS_SHOWN) : 10}]

# every input must exist, or the figure would come from a partial design
set inputs [list {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) $::env(DEF) $::env(SDC) $::env(RCX_RULES)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL clock slew $mode $corner cannot run, missing: [join $missing {, }]"
  exit 1
}

# one corner a session, as sign-off reads them
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The rules are nominal, so every capacitance of the extracted file is
# scaled to the corner, as the timing views do.
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal_file $spef_dir/nominal_$mode$corner.spef
write_spef $nominal_file
set nominal [open $nominal_file]
set scaled [open $spef_dir/$mode$corner.spef w]
while {[gets $nominal line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    lassign $line keyword value unit
    set line "*C_UNIT [expr {$value * $::env(RC_SCALE)}] $unit"
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $nominal_file
read_spef $spef_dir/$mode$corner.spef

# Pins of the clock network, from each clock's source ports through every
# cell whose output still carries a clock: buffers, inverters and gates.
# A register or macro clock pin ends a branch.
proc clock_output {iterm} {
  return [expr {[$iterm isOutputSignal] && [llength [get_property [get_pins [$iterm getName]] clocks]] > 0}]
}

set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
}
set seen [dict create]
set pins {}
set kinds [dict create]
set sinks 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    if {![$iterm isInputSignal]} {
      continue
    }
    set onward 0
    foreach output [[$iterm getInst] getITerms] {
      if {[clock_output $output] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        set onward 1
      }
    }
    if {!$onward} {
      incr sinks
      dict set kinds [$iterm getName] [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    }
  }
}

if {[llength $pins] == 0 || $sinks == 0} {
  puts "FAIL clock slew $mode $corner: no clock network found"
  exit 1
}
# Every driver on the clock network must carry parasitics. Outputs that
# drive no net, as the spare cells' do, have none and are left aside.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts $annotation
  puts "FAIL clock slew $mode $corner: no annotation report"
  exit 1
}
set network [dict create]
foreach iterm $pins {
  dict set network [$iterm getName] 1
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[dict exists $network $name]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  puts "FAIL clock slew $mode $corner: clock drivers without parasitics: [lrange $bare 0 9]"
  exit 1
}

# worst pins
set slews {}
foreach iterm $pins {
  set pin [get_pins [$iterm getName]]
  lappend slews [list [get_property $pin slew_max] [$iterm getName] [[[$iterm getInst] getMaster] getName]]
}
set slews [lsort -real -decreasing -index 0 $slews]

# worst of each kind of pin
set worst_of [dict create]
foreach entry $slews {
  lassign $entry slew name
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "tree"}]
  if {![dict exists $worst_of $kind]} {
    dict set worst_of $kind $entry
  }
}
foreach kind {register macro tree} {
  if {[dict exists $worst_of $kind]} {
    lassign [dict get $worst_of $kind] slew name master
    puts [format "worst %-8s %8.1f ps  %s (%s)" $kind [expr {$slew * 1000}] $name $master]
  }
}
puts [format "%-72s %-24s %8s" pin cell "slew ps"]
foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
  lassign $entry slew name master
  puts [format "%-72s %-24s %8.1f" $name $master [expr {$slew * 1000}]]
}

lassign [lindex $slews 0] worst worst_pin
puts [format "FIGURE %s %s worst_ps %.1f pin %s pins %d sinks %d limit_ps %.0f" \
  $mode $corner [expr {$worst * 1000}] $worst_pin [llength $pins] $sinks [expr {$limit * 1000}]]
if {$worst > $limit} {
  set count 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr count
    }
  }
  puts [format "FAIL clock slew %s %s: %d pins over %.0f ps, worst %.1f ps at %s" \
    $mode $corner $count [expr {$limit * 1000}] [expr {$worst * 1000}] $worst_pin]
  exit 1
}
