# the grade's partition
PARTITION_DIR = build/$(PARTITION)_165/views

# The frame buffer SRAMs' read path kept 0.05 ns at 6.060 ns with the SRAMs
# on the register tree, 0.43 ns later than their earliest read register,
# while their inputs kept 2.3 ns. Clocked 0.3 ns ahead of that register,
# the read path gains about 0.7 ns and the inputs keep over 1.5 ns.
SRAM_CLOCK_ADVANCE = 0.3

# The grade's current would take the top's static drop to about 1.06% on the
# released grid. Every strap of the pairs over the partitions grows by 4 um
# away from its partner there, to 14 um, while the strip's ends, where the
# chip joins the straps, and the east end keep the released shapes.
TM2_STRAP_WIDEN = 4.0
