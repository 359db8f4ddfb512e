# retune_data[7] one track east
/^    - retune_data\[7\] /,/ FIXED / s/FIXED ( 5607360 /FIXED ( 5607840 /
# pkt_valid on Metal5
/^    - pkt_valid /,/ FIXED / s/LAYER Metal3 /LAYER Metal5 /
