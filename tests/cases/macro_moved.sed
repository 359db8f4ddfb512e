# lane 0 history SRAM one row north
/u_lane\.u_hist_ram\.u_macro /s/( 480 245280 )/( 480 249060 )/
# lane 1 gradient SRAM mirrored
/g_lane\\\[1\\\]\.g_active\.u_lane\.u_grad_ram\.u_macro /s/) N ;$/) FS ;/
# lane 1 sums SRAM left free to move
/g_lane\\\[1\\\]\.g_active\.u_lane\.u_sums_ram\.u_macro /s/+ FIXED /+ PLACED /
