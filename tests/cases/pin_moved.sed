# retune_data[7] one track east
/^    - retune_data\[7\] /,/ FIXED / s/FIXED ( 5605920 /FIXED ( 5606400 /
# pkt_valid on Metal5
/^    - pkt_valid /,/ FIXED / s/LAYER Metal3 /LAYER Metal5 /
