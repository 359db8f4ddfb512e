# the grade's partition
PARTITION_DIR = build/$(PARTITION)_165/views

# The frame buffer SRAMs' read path kept 0.05 ns at 6.060 ns with the SRAMs
# on the register tree, 0.43 ns later than their earliest read register,
# while their inputs kept 2.3 ns. Clocked 0.3 ns ahead of that register,
# the read path gains about 0.7 ns and the inputs keep over 1.5 ns.
SRAM_CLOCK_ADVANCE = 0.3

# The grade's current would take the top's static drop to about 1.06% on the
# released grid. The pairs over the partitions widen to 14 um and keep the
# channel pair's 10 um, which the bus channel's tracks and the frame buffer
# column tops leave no room to widen (0.76% to 0.86%, estimate).
TM2_STRAP_WIDTH = 14.0
TM2_CHANNEL_STRAP_WIDTH = 10.0
