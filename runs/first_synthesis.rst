First synthesis and the outline
===============================

The first full-size synthesis of each level measured the cells, flops and
area that the budget in the specification had estimated. It set LANES and the
outline.

Figures
-------

Synthesis at the slow corner (1.08 V, 125 C), with the technology LEF for wire
estimates. The first column is the trial synthesis of the first complete RTL,
before the three-beat retune link and the sent map. The second is the flow's
synthesis at commit 7da4718, which keeps every register of the RTL
(run fl-2 in the run table).

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - first RTL
     - commit 7da4718
   * - feedline, LANES = 2
     - cells
     - 22,763
     - 25,455
   * -
     - flops
     - 4,027
     - 4,545
   * -
     - cell area (µm²)
     - 377,086
     - 423,432
   * -
     - SRAM area (µm², six 256x64)
     - 559,083
     - 559,083
   * - feedline, LANES = 1
     - cells, flops
     - 13,457, 2,307
     - not built
   * -
     - cell and SRAM area (µm²)
     - 499,553
     - not built
   * - tracker, own logic
     - cells, flops
     - 10,064, 2,304
     - 9,280, 2,266
   * -
     - cell area (µm², without the four 256x32)
     - about 181,000
     - not recorded

Flops are 4,545 of the partition's 25,455 cells but 53% of its cell area,
since every flop of the library has a reset and takes 49 µm². The budget of
the specification assumed about 4,700 flops, which holds.

Outline
-------

At the planned 62% the partition's core would need 982,515 / 0.62 =
1.585 mm². Four such partitions with their channels, the bus channel, the
south margin and an east end of about 440 µm make about 7.6 mm², over the
7 mm² that the requirements fix. The outline is therefore kept at the largest
5:1 strip within 7 mm², 5,916 x 1,183 µm, and the partition's die is what
the strip leaves: 1,353.6 x 1,096.2 µm, with a core of 1,345.9 x 1,088.6 µm
(1.465 mm²). The derivation is in the chapter Physical design.

Flops and carried fields were reduced first. The lane holds its pipeline
fields in stages of two cycles, one tone per stage, and keeps the queued delta
in 17 bits. The 512 flops of the two lanes' sent maps were added afterwards,
because the retune port must stay busy for a common-mode shift (finding S10).

With LANES = 2 the starting utilization, as initialize_floorplan counts it, is
67.1% against the 62% target. With LANES = 1 the partition would need only
0.81 mm² at 62%, but the chip would track 1,024 tones instead of 2,048. Two
lanes were kept, and the utilization miss is listed as an open item.
