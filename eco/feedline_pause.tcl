# written by scripts/derive_fix.py from the synthesized netlists of the released and the
# patched RTL and the ECO database of release 1.2
# PAUSE register, beside the ring node
fix_connect spare_20_dfrbp_2_0 CLK clknet_leaf_241_clk
fix_connect spare_20_dfrbp_2_0 RESET_B reset_460_net
fix_connect spare_20_dfrbp_2_0 D pause_next
fix_connect spare_20_dfrbp_2_0 Q pause
fix_connect spare_20_dfrbp_2_0 Q_N pause_n

# loaded with write-data bit 16 when THRESHOLD is written
fix_connect spare_20_mux2_2_0 S net1480
fix_connect spare_20_mux2_2_0 A0 pause
fix_connect spare_20_mux2_2_0 A1 {u_ring_node.data[16]}
fix_connect spare_20_mux2_2_0 X pause_next

# read back as bit 16 of THRESHOLD
fix_connect spare_20_a21o_2_0 A1 _06067_
fix_connect spare_20_a21o_2_0 A2 pause
fix_connect spare_20_a21o_2_0 B1 _11532_
fix_connect spare_20_a21o_2_0 X pause_read
fix_connect {u_ring_node.data[16]$_DFFE_PN0P_} D pause_read

# PAUSE holds no request in test mode
fix_connect spare_20_buf_4_0 A test_mode
fix_connect spare_20_buf_4_0 X test_mode_buffered
fix_connect spare_20_nor2_2_0 A pause_n
fix_connect spare_20_nor2_2_0 B test_mode_buffered
fix_connect spare_20_nor2_2_0 Y pause_issue
fix_connect spare_20_inv_2_0 A pause_issue
fix_connect spare_20_inv_2_0 Y pause_issue_n

# issue_ok_11 of each lane held low while paused
fix_connect spare_14_a21o_2_0 A1 {net1772}
fix_connect spare_14_a21o_2_0 A2 pause_issue_n
fix_connect spare_14_a21o_2_0 X issue_ok_1_paused
fix_connect {_13141_} B issue_ok_1_paused
fix_connect spare_14_buf_4_0 A pause_issue_n
fix_connect spare_14_buf_4_0 X pause_issue_far
fix_connect spare_05_a21o_2_0 A1 {g_lane[0].g_active.u_lane.control_11[0]}
fix_connect spare_05_a21o_2_0 A2 pause_issue_far
fix_connect spare_05_a21o_2_0 X issue_ok_0_paused
fix_connect {_13088_} A issue_ok_0_paused
