# a NAND of cluster 20 that the fix leaves out reads PAUSE
s/ ( spare_20_nand2_2_0 A )//
s/^\(    - pause ( spare_20_dfrbp_2_0 Q )\)/\1 ( spare_20_nand2_2_0 A )/
# the PAUSE mux selects on the read decode in place of the write enable
s/ ( spare_20_mux2_2_0 S )//
s/^\(    - _04604_ ( _17005_ Y )\)/\1 ( spare_20_mux2_2_0 S )/
# the north gate of lane 1 loses PAUSE_N
s/ ( spare_14_a21o_2_0 A2 )//
