# cluster 3 loses its XOR
/^    - spare_03_xor2_1_0 /d
s/ ( spare_03_xor2_1_0 [A-Z0-9_]* )//g
# a NAND of cluster 5 drives the reset tree
s/^\(    - reset_root_net \)/\1( spare_05_nand2_2_0 Y ) /
# a flop of cluster 7 takes the second scan input
s/ ( spare_07_dfrbp_2_0 D )//
s/^\(    - scan_in\[1\] ( PIN scan_in\[1\] )\)/\1 ( spare_07_dfrbp_2_0 D )/
