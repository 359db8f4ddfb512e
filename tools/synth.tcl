set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# libraries, slow corner, macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
set blackboxes $::env(SYNTH_BLACKBOXES)
set read_options [list -top $::env(DESIGN_NAME) -ignore_assertions]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)
set_reset_inputs $::env(SYNTH_RESET_INPUTS)

# keep every register of the text, so that the layout, the equivalence
# proof and sign-off's register check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(THREADS)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set synthesis_options [list -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL)]
if {$::env(SYNTH_PERIOD) ne ""} {
  lappend synthesis_options -period $::env(SYNTH_PERIOD)
}
synthesize {*}$synthesis_options -stages $build_dir/1_synth_stages

report_results > $report_dir/1_synth_results.txt
report_cell_usage > $report_dir/1_synth_cells.txt
report_estimate > $report_dir/1_synth_estimate.txt
report_results
write_netlist $build_dir/1_synth.v
