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
  set_dont_use $::env(LAYOUT_DONT_USE)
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
