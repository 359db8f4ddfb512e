# 100 fF more on every leaf net of the tree, as a far longer wire would add
$a\
set_load 0.1 [get_nets clknet_leaf_*]
