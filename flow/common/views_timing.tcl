set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# one corner a session, or every view gets the slow clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/6_finish.odb

# The driving cells name the slow library, and would be counted into
# every arc of the model.
set constraints [open $build_dir/1_synth.sdc]
set view_sdc [open $build_dir/views/${design}_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $constraints
close $view_sdc

set ::clock_tree_built 1
read_sdc $build_dir/views/${design}_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# The rules are nominal, so the corner's RC comes from scaling every
# capacitance of the extracted file, and the timer reads it back.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set spef $build_dir/views/${design}_$corner.spef
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    lassign $line keyword value unit
    set line "*C_UNIT [expr {$value * $::env(RC_SCALE)}] $unit"
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $spef.nominal
read_spef $spef
write_timing_model -corner default $build_dir/views/${design}_$corner.lib
file delete $build_dir/views/${design}_$corner.sdc
