# retune_data[7] to the west end of the north edge
/^    - retune_data\[7\] /,/ FIXED / s/FIXED ( [0-9]* /FIXED ( 480 /
# pkt_valid on Metal5
/^    - pkt_valid /,/ FIXED / s/LAYER Metal3 /LAYER Metal5 /
