Strip budget derived again
==========================

The partition started at 67.1% against the specification's 62%. The
strip's budget was derived again from the top's placed and routed layout,
so that the partition gets all the core that the margins, channels and the
east end do not need. The outline stays 5,916 x 1,183 um (6.999 mm²).

Derivation
----------

The measurements come from the top's routed layout before the change. The
south margin used three rows for 272 IQ buffers (31, 174 and 74 in each
row), where two suffice at a pin pitch of 3.84 um. The west channel carried
its 40 scan turns on one vertical track. The plain channels carried at most
28 vertical wires. The east end held 229,487 um² of the top's cells on
246,699 um² of rows (93%) after repair. The bus channel carried 220 nets
across the east edge of ``u_feedline_3`` (107 on Metal3, 111 on Metal5).

The track check counted 340 tracks in the 71.68 um channel. The supply grid
blocks 67 of them (49 Metal5 tracks under the TopMetal2 pair's vias and 18
Metal3 tracks at the rails' via stacks), and the check now leaves these
out. Run on the former placement, it fails::

   bus channel 71.68 um: 340 Metal3 and Metal5 tracks, 67 blocked by the supply grid
   FAIL bus channel at the east edge of u_feedline_3: 223 nets on 273 free tracks, 81.7% of at most 70%

The vias cannot leave the channel, since its rows are fed only through
them, so the channel was widened, and its rows over the partitions were cut
to eight, which frees 12 Metal3 tracks. The first widened placement, with
rows over the whole channel, stopped at 70.2% (224 nets on 319 free tracks).

.. table:: Budget

   ===================  ==============  ==============  =================================
   item                 before          after           from
   ===================  ==============  ==============  =================================
   south margin         15.12 um        11.34 um        two IQ buffer rows and the halo
   bus channel          71.68 um        82.18 um        224 nets at 70% of free tracks
   west channel         10.08 um        2.88 um         one track of scan turns
   plain channel        20.16 um        10.56 um        28 vertical wires at 70%
   east end             431.04 um       432.48 um       frame buffer and top cells at 75%
   partition            1,353.6 x       1,362.24 x      the rest
                        1,096.2 um      1,089.48 um
   core margins         3.84 / 3.78 um  0.48 / 3.78 um  one site, whole rows
   partition core       1,345.92 x      1,361.28 x
                        1,088.64 um     1,084.86 um
   ===================  ==============  ==============  =================================

First layout
------------

.. table:: Before and after

   ======================================  ================  ================
   figure                                  before            after
   ======================================  ================  ================
   partition core                          1.4652 mm²        1.4768 mm²
   utilization, 423,534 um² of cells       67.1%             66.5%
   utilization, 385,000 um²                64.4%             63.9%
   utilization, 360,000 um²                62.7%             62.2%
   partition placement WNS, slow (clk)     -0.338 ns         -0.124 ns
   partition placement, recovery           +0.347 ns         -0.709 ns
   partition placement TNS (all groups)    -1.391 ns         -4.942 ns
   partition after routing, setup / hold   +0.464 / +0.100   +0.507 / +0.082
   partition router violations             0                 0
   top track use at u_feedline_3           65.6% (of all)    66.2% (of free)
   top global route                        2 edges over      1 edge over by
                                           capacity by 2     1, free tracks
   top router violations                   0                 23
   die area                                6.999 mm²         6.999 mm²
   ======================================  ================  ================

The core gains 11,576 um² (0.8%). The recovery miss at placement is on the
reset tree to the read registers under lane 0's SRAMs, which the clock
tree stage repairs (+0.096 ns hold, -0.471 ns setup after the tree, met
after routing). The partition reaches 62.0% only at a cell area of
356,500 um² or less.

The first routed top had 23 violations by the router's count (cut short
and cut spacing at x 5,804 um, y 844 to 849 um). The taller channel had
moved the TopMetal2 pitch, so a VDD strap ran over y 839.41 to 849.41 um,
across the top edge of the east frame buffer column at 843.78 um. The top
grid's Metal4 strap over the column and the SRAM grid's TopMetal1 strap
0.04 um beside it each got a via stack to it.

Strap positions
---------------

The grid script now reads the column tops from the SRAM instances and moves
the TopMetal2 pitch, which starts with the bus pair in the middle of the
channel, by the least amount that keeps every strap 2 um (the macro halo)
off each column top and the bus pair inside the channel::

   grid: TopMetal2 pairs from y 1116.78 um every 60.00 um, moved -12.63 um off the column tops at 843.78 um

The pair under the column tops now ends at 841.78 um. The feed points of
the top's IR check named the former strap centres, so they were written
again from the straps in the routed layout (also for the kit update's run).

Partition rows
--------------

The partition's first DRC run failed NW.b1 with 320 markers, 64 along the
top edge of each SRAM that has rows above it. initialize_floorplan moves
the core's south edge to 3.78 um (IFP-0028), so the rows start there, the
core holds 287 rows, not 288, and the SRAMs, placed from the 0.42 um
margin, stood 0.42 um above a row edge. The flipped row over each SRAM then
came 1.76 um above its top edge, with its n-well 1.37 um from the SRAM's.
Making the rows again from 0.42 um kept 288 rows, but the abstract's
obstructions then reached over the north and south pins, and the top's
router found no access point for 640 of them (DRT-0073). The floorplan now
takes the core as initialize_floorplan made it and sets each SRAM one
Metal1 track below a row edge, which leaves 2.6 um to the next row and
2.2 um between the wells.

Results
-------

.. table:: Before and after

   ======================================  ================  ================
   figure                                  before            after
   ======================================  ================  ================
   partition core                          1.4652 mm²        1.4768 mm²
   utilization, 423,534 um² of cells       67.1%             66.5%
   partition setup / hold (sign-off)       +0.431 / +0.085   +0.242 / +0.054
   partition router violations             0                 0
   partition IR drop                       0.097%            0.090%
   partition DRC / LVS                     pass / pass       pass / pass
   top router violations                   0                 0
   top setup / hold (sign-off)             +0.092 / +0.057   -0.150 / +0.041
   top IR drop, partitions at 62.0 mW      0.954%            0.952%
   top track use at u_feedline_3           65.3%             67.7% (of free)
   die area                                6.999 mm²         6.999 mm²
   ======================================  ================  ================

The partial runs were: ``slack,electrical,grid,ir,routing,placement,antenna``
at both levels and ``drc,lvs`` at the partition. The project's floorplan
checks pass at the top (67.7% at ``u_feedline_3``) and fail at the
partition on utilization alone (66.5% against 62%). The TopMetal2 spacing
check passes.

The top misses setup by 0.150 ns at the slow corner, on
``u_feedline_1/fb_shift[5]`` to the frame buffer's ``update_shift[5]``
(two endpoints, 0.168 ns in all). The link is repeated with
``sg13g2_buf_1`` at slews near 1 ns. The rebuilt partition's clock tree is
0.3 ns deeper than the signed-off one's (``max_clock_tree_path`` 1.43 to
1.73 ns at the slow corner, smallest load), and its ``fb_shift`` outputs
are as much later (1.86 to 2.18 ns). With the partition layout before the
row change and the new straps, the top met setup by 0.450 ns. The flow reads +0.328 ns and stops
its repair short of its 0.55 ns margin. The partition's tree or the repair
of the channel links must be looked at, and neither is changed here.

The partial top run has no whole partition run, so it counts the
partitions at no power and reads 0.118%. The drop in the table comes from
the same check with each partition at 62.0 mW, the power of the last whole
partition run. Not checked: the top's DRC and LVS, the levels check,
power, the partition's whole sign-off and the kit update's ECO.
