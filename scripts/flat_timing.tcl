set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set partitions {u_feedline_0 u_feedline_1 u_feedline_2 u_feedline_3}

# every input must exist, or the figures would come from an unannotated design
set inputs [list {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if {$view eq "flat"} {
  lappend inputs $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
} else {
  lappend inputs $::env(PARTITION_LIB)
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat timing $mode $corner $view cannot run, missing: [join $missing {, }]"
  exit 1
}

# one corner a session, as sign-off reads them
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The flat view links the top with the partition's own netlist in each
# copy. The other reads the partition through its timing view.
if {$view eq "flat"} {
  read_verilog $::env(PARTITION_NETLIST)
} else {
  read_liberty $::env(PARTITION_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier tracker

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
  }
}

# setup and hold, worst paths and totals
# Every driver of a net must carry parasitics. Outputs that drive no net,
# as the spare cells' do, have none and are left aside, and so do drivers of
# a net with no load, such as a spare tie cell whose inputs a metal-only fix
# has taken.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "FAIL no annotation report"
  exit 1
}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
puts "Found $bare unannotated drivers of nets"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "FIGURE %s %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $mode $corner $view $setup_wns $setup_tns $hold_wns $hold_tns]
