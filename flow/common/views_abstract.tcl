set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)
read_db $build_dir/6_finish.odb

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
write_verilog $build_dir/views/$design.v
