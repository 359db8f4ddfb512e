source flow/common/stage.tcl
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_verilog $build_dir/6_finish.v
write_stage
