# The grade takes no ECO after it, so the flow keeps only the margin for
# its difference from sign-off's extraction, and none for an ECO's rebuilt
# cells.
SETUP_SLACK_MARGIN = 0.1

# Without the banned cells the synthesized logic takes 2.5% more area, and
# the floorplan held 62.2% of the core against the specification's 62%.
# Synthesis builds for area at the grade's clock instead, with the ports at
# a fifth of the period and no exceptions, which gives 0.5% less cell area,
# and the layout times the constraints in full.
SYNTH_GOAL = area
SYNTH_PERIOD = 6.060

# Routing took up to 0.04 ns from the SRAMs' clock advance, and the first
# layout of the grade routed one SRAM at 0.896 ns, so the taps aim half of
# that above the advance, and an SRAM that no tap brings near its aim takes
# an earlier tap and buffers on its clock wire.
SRAM_CLOCK_AIM = 1.02
SRAM_CLOCK_PADS = 4

# The tree drew 11.8 mW of the grade's 70.0 mW in run rel-14, in 1,619 cells
# for 3,314 sinks. Clusters of up to 100 um fill more leaves to the fanout
# limit of 8, and the leaves aim at 110 ps at the register clock pins in
# place of the library's 83.8 ps, which took the tree to 1,085 cells and
# 8.9 mW with a worst slew of 123.9 ps (run pw-1). The load share of 0.06
# tried with them made the tree shallower, and after routing one SRAM's
# clock advance came out at 1.131 ns (run pw-2) and another at 0.730 ns
# (run pw-3), so the share stays at 0.04 (run pw-4).
CTS_CLUSTER_DIAMETER = 100
CTS_LEAF_SLEW = 0.11
