Physical design
===============

The tracker is a strip of 5:1 between the channelizer to the south and the
synthesizer to the north. The four ``feedline`` partitions stand in a row from
the west edge, ``u_feedline_0`` to ``u_feedline_3``, and the top's own logic
fills the east end. A bus channel along the north edge carries the links
between the partitions and the east end, and a narrow margin along the south
edge takes the IQ pins up to the partitions. Figures marked as estimates rest
on the scratch abstract of the partition (1,300 x 1,107.54 um) and will be
replaced by those of its first layout.

Floorplan
---------

The outline may not exceed 7.0 mm², and a strip of 5:1 then measures at most
5,916 x 1,183 um. The height is fixed at 1,183 um and divides as follows:

* a south margin of 15.12 um (four rows of 3.78 um, the 15 um of the plan
  rounded up to whole rows), which holds the IQ port buffers;
* the partition, 1,107.54 um high (293 of its own rows and two margins of
  3.78 um);
* the bus channel, which takes the remaining 60.34 um.

The partition's width follows from its utilization of 62%, measured by its
own floorplan on the synthesized netlist. At the planned 12.5 um² per cell it
is about 1,300 um (estimate). The partitions are placed on a step of the
partition width plus the plain channel, rounded up to the 0.48 um grid of the
vertical tracks so that the partition pins line up with the top's tracks. The
plain channels are 20 um wide, within the 40 um that the requirements allow.
They hold no rows and no logic, because nothing in the design runs between
neighbours below the bus channel.

The east end is 560 um wide (estimate). It holds the four 256x32 frame
buffer SRAMs (416.64 x 118.78 um each, 0.198 mm² together) and about
20,000 cells of the top's own logic (0.26 mm² at 13 um² a cell), over
0.66 mm² of area. The SRAMs stand in a column along the east edge, R0, each
above a 40 um channel that faces its pin edge and holds its read registers.
A strip of 40 um between the column and the east edge is kept for the
packetizer's port registers. The column rises to 648 um, and the arbiter and
the retune output register take the north-east corner above it, under the
retune and modulation pins.

.. table:: Outline with the scratch abstract (estimate)

   =================================  ===========================
   item                               size
   =================================  ===========================
   partition                          1,300.00 x 1,107.54 um
   partition step                     1,320.00 um
   east end                           560.00 um
   die                                5,820.00 x 1,183.00 um
   area                               6.885 mm² (limit 7.0 mm²)
   =================================  ===========================

Every term of the width is a multiple of the 0.48 um site, and the floorplan
script stops if the die exceeds 5,916 um or the bus channel falls below
60 um. A partition wider than 1,324 um leaves less than 560 um for the east
end, and the choice between a narrower east end and a listed utilization
miss is then made from the measured figures.

Bus channel
-----------

The bus channel runs over all four partitions and joins the east end at its
north edge. It holds the top's repeaters, the credit and broadcast registers
and the clock spine. Signals run east and west on Metal3 and Metal5, which
both have a pitch of 0.42 um, and drop to the partition pins on Metal2 and
Metal4. The busiest cut lies over ``u_feedline_3``, east of its pins, where
every link between a partition and the east end passes.

.. table:: Nets across the busiest cut of the bus channel

   ====================================================  ===========  ======
   group                                                 per copy     nets
   ====================================================  ===========  ======
   retune requests (rt_valid, rt_data), two beats        19           76
   credits and sent pulses (rt_credit, rt_sent)          2            8
   shift updates (fb_valid, fb_lane, fb_tone, fb_shift)  26           104
   sequencer broadcast (seq\_), one bus for all four     15           15
   core reset, scan_en, test_mode                                     3
   ring, master to u_feedline_0 and u_feedline_3 back    17 + 17      34
   scan chains 0 to 39, in to u_feedline_0 and out                    80
   clock spine                                                        1
   total                                                              321
   ====================================================  ===========  ======

.. table:: Track table of the bus channel

   ============================  =========  ===========
   channel height                60.34 um   96.6 um
   ============================  =========  ===========
   Metal3 tracks                 143        230
   Metal5 tracks                 143        230
   tracks at 70%                 200        322
   use by 321 nets               112%       70%
   ============================  =========  ===========

The 60 um channel does not meet the 70% rule with the interface as it
stands. Even with all tracks in use it is 35 nets short, and global routing of
the first placement is expected to overflow over ``u_feedline_3``. A channel
of 96.6 um would meet the rule, but it leaves a partition of 1,071 um height,
about 1,345 um wide at the same area, and the strip then needs 6,000 um
against the 5,916 um available. The scan chains (80 nets) and the two long
ring links (34 nets) are the only traffic that does not need the channel's
timing, so moving them into the south margin or across the plain channels
would bring the count to 207 (72%). Either change moves partition pins off
the north edge and needs the plan to be reviewed again. The first placement
reports the global-route overflow of the channel, and that figure decides.

Supply grid
-----------

The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
TopMetal2 straps run the whole length of the strip and are the block's supply
pins. They are 10 um wide, in VDD and VSS pairs 5 um apart (TM2.bR, which
applies to lines wider than 5 um running side by side for over 50 um), with
one pair every 120 um. The pitch is offset so that one pair lies in the middle
of the bus channel, and the other nine pass over the partitions, where they
join the partitions' TopMetal1 supply straps at every crossing.

Horizontal TopMetal2 alone cannot reach cell rails 3.78 um apart, so the
channel and the east end get vertical Metal4 straps (2 um, a pair every
60 um), joined to the rails below and to TopMetal2 where they cross it.
Vertical TopMetal1 straps (4 um, a pair every 60 um) tie the TopMetal2
straps together in the east end and the channel. The two kinds never
overlap, because a joint from Metal4 to TopMetal1 along a strap would fill
Metal5 with vias and close every horizontal Metal5 track of the channel. The
south margin is too narrow for a wide pair, so it gets a pair of 4.5 um
straps 2 um apart, which TM2.bR does not cover. The frame buffer SRAMs have
their supply pins upright on Metal4, and Metal5 straps (2 um every 12 um)
cross them and rise to TopMetal2.

In the bus channel each Metal4 strap takes a few Metal3 and Metal5 tracks
where it meets a rail or a TopMetal2 strap, which costs capacity only in the
routing cells at the strap's position. The static drop of 3% is shared out as
2.0% in the partition and 1.0% in the top.

Clock structure
---------------

clk enters at the east edge, just below the test and scan pins. Its root buffer sits in the
east end, and a spine runs west along the bus channel to the clock pins in
the middle of each partition's north edge, with a branch south to the east
end's own registers and SRAMs. Each partition's view gives the insertion
delay from its clock pin to its registers. The top balances against it, so
that the spine reaches every partition pin that much earlier than it reaches
the top's own registers, and every register of the block sees one mean
arrival. Because ``u_feedline_0`` is about 5 mm from the root, the taps of the
nearer partitions are delayed to match it. The SRAMs of the frame buffer are
taken off the register tree and clocked about 1 ns ahead of their read
registers. ring_clk serves only the ring host at the east end and has a small
tree of its own.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of the level
that they constrain (``at_mean_arrival``). Every port is driven by an
``sg13g2_buf_4`` and loaded with 20 fF. The minimum delay of every budget is
0 ns.

.. table:: Tracker port budgets

   ====================================  ==========  =======  =======  =======
   ports                                 clock       input    output   source
   ====================================  ==========  =======  =======  =======
   iq\_                                  clk         2.6 ns            limit
   retune\_, mod\_                       clk         2.6 ns   2.6 ns   limit
   pkt\_                                 clk         3.2 ns   3.2 ns   limit
   ring_req\_, ring_rsp\_                ring_clk    22.0 ns  22.0 ns  limit
   scan_in, scan_out in func             clk         1.3 ns   1.3 ns   derived
   scan_in, scan_out in shift            clk         8.0 ns   8.0 ns   derived
   ====================================  ==========  =======  =======  =======

In shift both clocks run at 40 ns, and the other ports keep their functional
budgets. scan_en and test_mode are held by case analysis (0 in func, 1 in
shift). rst_n and ring_rst_n are asynchronous: their arrival at the
synchronizers is bounded to 6.0 ns with ``set_max_delay
-ignore_clock_latency`` and their hold check is removed. The ring crossing
is bounded alike, 6.0 ns in each direction between clk and ring_clk, because
each request or response word stays still while its level is high and must
settle before the synchronized level selects it.

The channel path from ``u_feedline_0`` to the east end covers about 4.8 mm.
Repeated at the slow corner, Metal3 (1.5 ohm/um, 0.18 fF/um) gives about
0.45 ns/mm with ``sg13g2_buf_8`` every 600 um and 0.6 ns/mm with
``sg13g2_buf_4``, so the channel is taken as 2.5 ns including the 12% of
added capacitance that the late kit update brings (estimate). The budget of a
channel port of the partition is that wire, plus the far register's
clock-to-output time (0.5 ns) or setup time (0.2 ns), the clock imbalance
between the two levels (0.15 ns) and 5% of OCV on the path, rounded up to
3.8 ns. This leaves the partition 6.451 - 0.2 - 3.8 = 2.45 ns from its
boundary register to the pin, or from the pin to its boundary register, which
every registered port meets with room to spare.

The IQ path has no top register. The partition's IQ budget is the top's
2.6 ns plus the top's port buffer and the short wire across the south margin
(0.3 ns) and the clock imbalance (0.1 ns), which gives 3.0 ns. The partition
then has 3.25 ns from the pin to its input register, and the top's 2.6 ns
stays valid as long as the partition meets its own budget.

The scan ports of the top follow from the partition's: in func the channel to
``u_feedline_0`` takes 2.5 ns of the partition's 3.8 ns, which leaves 1.3 ns,
20% of the period. The same 20% in shift gives 8.0 ns, and the partition's
scan ports in shift carry 12.0 ns (8.0 ns, the channel and the buffer,
rounded up).

.. table:: Feedline port budgets

   ====================================  =======  =======  ========  =======
   ports                                 input    output   shift     from
   ====================================  =======  =======  ========  =======
   iq\_                                  3.0 ns            3.0 ns    south
   seq\_, rt_credit, rt_sent, rn_in\_    3.8 ns            3.8 ns    north
   rst_n                                 3.8 ns            3.8 ns    north
   rt_valid, rt_data, fb\_, rn_out\_              3.8 ns   3.8 ns    north
   scan_in, scan_out                     3.8 ns   3.8 ns   12.0 ns   north
   ====================================  =======  =======  ========  =======

The partition's rst_n is the top's synchronized reset, a registered output,
so it is timed as a synchronous input and its recovery checks stay. Its
budget leaves 2.45 ns for the reset tree inside the partition.

Pin order
---------

The top's pins are placed by script from the netlist.

.. table:: Tracker pins

   ===========  ====================================================  ========
   edge         pins, in order                                        layer
   ===========  ====================================================  ========
   south        iq\_ of each lane, each directly under the partition  Metal4
                pin that it drives (lane 0, then lane 1 of each
                partition: valid, sync, I[15:0], Q[15:0])
   north        mod_valid, mod_half, retune_ready, retune_valid,      Metal4
                retune_data[39:0], west to east over the east end
   east         pkt_ready, pkt_valid, pkt_sof, pkt_data[63:0], south  Metal3
                to north beside the SRAM column
   east         ring_req\_, ring_rsp\_, ring_clk, ring_rst_n, clk,    Metal3
                rst_n, test_mode, scan_en, scan_out[45:0],
                scan_in[45:0], south to north above the SRAM column
   ===========  ====================================================  ========

The scan pins lie at the north end of the east edge, nearest the bus channel
that takes chains 0 to 39 west to ``u_feedline_0`` and back from
``u_feedline_3``. The partition's pins lie on its north and south edges east
of its SRAM column. On the north edge they run west to east as scan_in,
seq\_, rn_in\_, clk, rst_n, test_mode, scan_en, rt_credit, rt_sent, rt_valid,
rt_data, fb\_ and rn_out\_, then scan_out, so that inputs from the west
neighbour come first and the eastbound links last.
