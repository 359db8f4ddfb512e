# lane 0 history SRAM moved to the core's south edge
/g_lane\\\[0\\\]\.g_active\.u_lane\.u_hist_ram\.u_macro /s/( \([0-9]*\) [0-9]* ) N ;$/( \1 420 ) N ;/
# lane 1 gradient SRAM mirrored
/g_lane\\\[1\\\]\.g_active\.u_lane\.u_grad_ram\.u_macro /s/) N ;$/) FS ;/
# lane 1 sums SRAM left free to move
/g_lane\\\[1\\\]\.g_active\.u_lane\.u_sums_ram\.u_macro /s/+ FIXED /+ PLACED /
