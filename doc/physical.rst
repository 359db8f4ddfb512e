Physical design
===============

The tracker is a strip of 5:1 between the channelizer to the south and the
synthesizer to the north. The four ``feedline`` partitions stand in a row from
the west edge, ``u_feedline_0`` to ``u_feedline_3``, and the top's own logic
fills the east end. A bus channel along the north edge carries the links
between the partitions and the east end. Scan chains pass between neighbouring
partitions across the plain channels. The figures below come from the top's
layout on the partition's own views. Figures marked as estimates rest on the
partition's power as its own layout run gives it.

Floorplan
---------

The outline may not exceed 7.0 mm², so a strip of 5:1 measures at most
5,916 x 1,183 um, and the die is exactly that. Its height divides into the
south margin of 15.12 um (four rows, the 15 um of the plan rounded up to a
row and a Metal3 track), the partition of 1,096.20 um and the bus channel,
which takes the remaining 71.68 um.

Along the width, a west channel of 10.08 um keeps ``u_feedline_0`` off the
die edge, because each of its scan chains turns there from its westbound
segment to its eastbound one. The partitions are placed on a step of the
partition width plus the 20 um plain channel, rounded up to the 0.48 um grid
of the vertical tracks, so that their pins line up with the top's tracks.
The plain channels hold no rows and no logic. The south margin holds three
rows under each partition for the IQ port buffers and nothing else. Its
fourth row is left out to keep the 2 um macro halo.

.. table:: Outline

   =================================  ===========================
   item                               size
   =================================  ===========================
   die                                5,916.00 x 1,183.00 um
   area                               6.999 mm² (limit 7.0 mm²)
   partition                          1,353.60 x 1,096.20 um
   partition step                     1,373.76 um
   partitions at x                    10.08 + p x 1,373.76, y 15.12
   east end                           431.04 um, from x 5,484.96
   bus channel                        71.68 um, from y 1,111.32
   south margin rows                  y 0 to 11.34 um, under each partition
   =================================  ===========================

The floorplan script stops if the bus channel falls below 65 um or the east
end cannot hold the frame buffer.

East end
--------

The east end is only 14.4 um wider than a 256x32 SRAM (416.64 x 118.78 um).
A single column of upright SRAMs would leave the logic below each one no
path north except over TopMetal1, and the first global route of that
arrangement needed 746 nets across an edge with 170 tracks. The four SRAMs
therefore lie on their side in two columns, each 833 um tall. The west
column (R90) stands half a plain channel from ``u_feedline_3``, the east
column (R270) the 2 um macro halo from the die edge, and both face their pin
edges towards a channel of 181.2 um between them, which holds the frame
buffer's logic. The packetizer pins lie on the east edge beside the east
column and reach the channel over it on Metal5. The sequencer, the ring
master and the arbiter stand above the columns, the arbiter in the
north-east corner under the retune and modulation pins.

The synthesized top has 9,299 cells (2,265 registers) and 171,934 um² of
standard cells, 173,458 um² after the scan flops are swapped in. Global
placement is kept out of the bus channel over the partitions by a soft
blockage, so that it holds only the repeaters that are legalized into it.
The top's logic then fills the east end's rows to about 67%, against a
placement density of 75%.

Bus channel
-----------

The bus channel runs over all four partitions and joins the east end at its
north edge. Signals run east and west on Metal3 and Metal5, both at a pitch
of 0.42 um, and drop to the partition pins on Metal2 and Metal4. The
71.68 um channel holds 340 tracks on the two layers, of which at most 70%
may be used.

The placement script counts, at the east edge of each partition, every net
with pins on both sides of the edge and one at or above the channel, and it
stops if any count exceeds 70% of the tracks. Long links are counted once
for each repeater segment that crosses the edge. With the synthesized
netlist and repeaters every 600 um at most, the placement gives:

.. table:: Nets across the bus channel

   =========================  ======  ===========
   cut at the east edge of    nets    track use
   =========================  ======  ===========
   ``u_feedline_0``           94      27.6%
   ``u_feedline_1``           135     39.7%
   ``u_feedline_2``           177     52.1%
   ``u_feedline_3``           222     65.3%
   =========================  ======  ===========

The retune requests cross in three beats of 12 bits, the shift updates carry
16 bits a cycle, and the scan chains leave the bus channel entirely. The
margin left over ``u_feedline_3`` is small, so a new link bit or an extra
register stage in the channel must be checked against this table.

Supply grid
-----------

The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
TopMetal2 straps run the whole length of the strip and are the block's supply
pins. They are 10 um wide, in VDD and VSS pairs 5 um apart (TM2.bR, which
applies to lines wider than 5 um running side by side for over 50 um), with
one pair every 60 um, so neighbouring pairs stand 35 um apart. The pitch is
offset so that one pair lies in the middle of the bus channel, and the others
pass over the partitions, where they are joined to the partitions' TopMetal1
supply pins at every crossing.

In the bus channel and the east end, Metal1 rails are joined to vertical
Metal4 straps (2 um, a pair every 60 um), which rise to TopMetal2 where they
cross it. Vertical TopMetal1 straps (4 um, a pair every 60 um) stand between
the Metal4 straps and tie the TopMetal2 straps together. The two kinds never
overlap, because a joint from Metal4 to TopMetal1 along a strap would fill
Metal5 with vias and close the horizontal Metal5 tracks of the channel. The
SRAMs lie on their side, so their Metal4 supply pins run east to west.
TopMetal1 straps of their own (2 um every 12 um) cross the pins and rise to
TopMetal2.

The rows of the south margin get a TopMetal2 pair of their own, which runs
the whole length of the strip like the others and is fed at the same two
ends. Its straps are 4 um wide and 2.5 um apart, so TM2.bR does not apply,
and the pair is centered on the three rows (VSS at y 0.42 to 4.42 um, VDD
at y 6.92 to 10.92 um), so that the rows' Metal4 straps cross both straps
in full. The Metal4 straps cross the band of IQ pins as well. The pin order
puts every IQ pin that would lie within 0.5 um of a strap on the nearest
clear Metal4 track, at most 1.92 um away, and the wire from its buffer to the
partition pin takes the jog. 27 of the 272 pins lie beside their partition
pin for this reason. The floorplan stops if an IQ pin lies on a strap.

Metal4 is blocked in the gap of 6.72 um between the two SRAMs of each frame
buffer column, and under the lower SRAM of each column. The gap holds no
rows, but without the blockage a short piece of a top Metal4 strap stayed
there under the TopMetal2 VDD strap that crosses it, with its own via stack
up to TopMetal2. The SRAM grid is laid out
from the SRAM's origin and the top grid from the die's, so every fifth
TopMetal1 strap of the SRAM grid lay 0.04 um beside such a piece and was
joined to it by a second via stack. The router reported 124 cut short and
cut spacing violations on Via4, TopVia1 and TopVia2 at x 5504, 5564, 5804
and 5864 um, y 425 um, and none once the gap was blocked. A TopMetal2 strap
that overlaps the top edge of a column causes the same conflict there (it
was seen with 12 um straps at the 60 um pitch), so the strap width and pitch
must be checked against the column edges whenever either changes. The
south margin pair crosses the lower edge of both columns, which stand one
row up, and without the blockage under them the same pieces of Metal4
strap were left there, 0.04 um beside the SRAM straps at x 5535, 5595,
5835 and 5895 um.

Static IR drop
--------------

The static drop of 3% is shared out as 2.0% in the partition and 1.0% in the
top. The chip's grid joins the TopMetal2 straps where they leave the strip,
so the top's drop is taken with every strap fed at its two ends, at the west
and east edges of the die. Feeding the straps over their whole length would
assume a supply all along the strip and under-state the drop. The south
margin pair is fed the same way. Each partition is counted at 62.0 mW, the
power of its own layout run, and the top's own logic adds 24 mW.

.. table:: Static drop in the top (estimate)

   ================================  =========  =========
   TopMetal2 pairs                   VDD        VSS
   ================================  =========  =========
   every 120 um                      1.58%      1.64%
   every 60 um                       0.94%      0.95%
   south margin pair, margin rows    0.27%      0.17%
   ================================  =========  =========

The worst point is at ``u_feedline_2``, in the middle of the strip, where the
current from both ends meets. Most of the drop is along the straps, so it
scales with their pitch. The margin under the 1.0% budget is small, and any
rise in the partition's power must be checked against it.

Clock structure
---------------

clk enters at the east edge above the frame buffer. The tree builder takes
each partition's clock pin as a sink with the insertion delay of the
partition's timing view (``max_clock_tree_path``, 1.39 to 1.94 ns at the slow
corner), so the tree runs as a spine along the bus channel and reaches each
partition that much earlier than the top's own registers. The frame buffer
SRAMs stay on the register tree. ring_clk serves only the ring host at the
east end and has a small tree of its own.

.. table:: Clock trees after the tree is built, slow corner

   ==========  ===================  ==========================
   clock       latency at sinks     at the partition clock pin
   ==========  ===================  ==========================
   clk         0.68 to 2.61 ns      0.98 to 1.06 ns
   ring_clk    0.11 to 0.30 ns
   ==========  ===================  ==========================

The spread of latency at the clk sinks is the partitions' insertion delay,
which the tree balances. Sign-off reads a skew of 86 ps among the top's own
registers and a clock slew of at most 66 ps.

Antenna diodes
--------------

The partition's abstract carries no antenna figures, so the router cannot see
the gates behind the partition's inputs. Before global routing, an
``sg13g2_antennanp`` is placed beside every partition input that a top cell
drives and beside every top gate that a partition output drives. The scan
hops and the nets from the IQ buffers get none, because a partition drives
them or they are a few microns long. The layout holds 456 such diodes.

The antenna rule at the partition boundary is checked on the top's GDS with
a stricter copy of the kit's antenna deck, in which a diode counts only from
the metal layer that joins it to the gate. On the layout before the IQ
buffers it found no violation. The highest cumulative metal ratio was 199.96
against the limit of 200, and the highest at a gate within 15 um of a
partition edge was 170.9.

Port buffers
------------

Every port gets a buffer beside its pin after the timing-driven placement.
The IQ inputs get an ``sg13g2_buf_2`` each, inserted right above the pin and
legalized into the rows of the south margin. Global placement is kept out of
the margin by a soft blockage, so the rows hold these 272 buffers and fill
only. In the layout every IQ buffer stands within 9.8 um of its pin, and
its output crosses the rest of the margin to the partition pin.

The IQ nets on both sides of the buffers are kept from timing repair,
because a repair buffer on them could only stand far away in the east end.
The buffer adds 0.11 ns at the slow corner and 0.05 ns at the fast corner.

Timing repair
-------------

The flow extracts the routed top at nominal RC, while sign-off's slow corner
scales the capacitance by 1.12. On the long channel paths this costs about
0.45 ns, so the flow repairs setup to a margin of 0.4 ns. Without it the
flow read +0.39 ns and sign-off -0.08 ns, on the path from
``u_feedline_1/fb_valid`` to the frame buffer's update register.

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

Chain 40 holds the ring_clk flops, so scan_in[40] and scan_out[40] are timed
against ring_clk in both modes. In shift both clocks run at 40 ns, and the
other ports keep their functional budgets. scan_en and test_mode are held by
case analysis (0 in func, 1 in shift). rst_n and ring_rst_n are
asynchronous: their arrival at the synchronizers is bounded to 6.0 ns with
``set_max_delay -ignore_clock_latency`` and their hold check is removed. The
ring crossing is bounded alike, 6.0 ns in each direction between clk and
ring_clk, because each request or response word stays still while its level
is high and must settle before the synchronized level selects it.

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
stays valid as long as the partition meets its own budget. On the
routed top, the worst IQ path into a partition has 1.81 ns of setup slack at
the slow corner and 0.18 ns of hold slack at the fast corner.

The scan ports of the top follow from the partition's. Chains 0 to 39 enter
and leave ``u_feedline_3`` at its east edge, across the 429 um of the east
end, and hop between partitions across the plain channels. The scan budgets
of the top are kept at the 1.3 ns in func and 8.0 ns in shift that the
earlier route through the bus channel gave, which leaves the crossing of the
east end about 2 ns more than it needs. The partition's scan ports in shift
carry 12.0 ns.

.. table:: Feedline port budgets

   ====================================  =======  =======  ========  =======
   ports                                 input    output   shift     from
   ====================================  =======  =======  ========  =======
   iq\_                                  3.0 ns            3.0 ns    south
   seq\_, rt_credit, rt_sent, rn_in\_    3.8 ns            3.8 ns    north
   rst_n                                 3.8 ns            3.8 ns    north
   rt_valid, rt_data, fb\_, rn_out\_              3.8 ns   3.8 ns    north
   scan_in, scan_out                     3.8 ns   3.8 ns   12.0 ns   east, west
   ====================================  =======  =======  ========  =======

The partition's rst_n is the top's synchronized reset, a registered output,
so it is timed as a synchronous input and its recovery checks stay. Its
budget leaves 2.45 ns for the reset tree inside the partition.

Pin order
---------

The top's pins are placed from the pin order file ``flow/tracker/pin_order.txt``,
as the partition's are from ``flow/feedline/pin_order.txt``. Each line gives
an edge, a layer, the first pin's offset from the south-west corner along that
edge (um), the pitch (um) and the pins in order. The floorplan checks that
every port is placed once, that each IQ pin lies within four tracks of the
partition pin that it feeds, that each scan pin of chains 0 to 39 faces its
``u_feedline_3`` pin or lies one track beside it where a packetizer pin holds
that track, and that the retune and modulation pins lie over the east end.
``python3 scripts/pin_order.py write --def DEF --order FILE`` writes a layout's
pins in this form, and ``check`` compares a layout with the file.

.. table:: Tracker pins

   ===========  ====================================================  ========
   edge         pins, in order                                        layer
   ===========  ====================================================  ========
   south        iq\_ of each lane, each under the partition pin that  Metal4
                its buffer drives, or up to 1.92 um beside it
   north        mod_half, mod_valid, retune_ready, retune_valid,      Metal4
                retune_data[0:39], west to east over the east end
   east         pkt_ready, pkt_valid, pkt_sof, pkt_data[0:63], south  Metal3
                to north beside the east SRAM column
   east         scan_in[39:0] and scan_out[39:0], each at the height  Metal3
                of the ``u_feedline_3`` pin that it joins
   east         ring_req\_, ring_rsp\_, ring_clk, ring_rst_n, clk,    Metal3
                rst_n, test_mode, scan_en, scan_out[40:45],
                scan_in[40:45], south to north above the SRAM
                columns, around the band of the scan pins
   ===========  ====================================================  ========

The partition's IQ pins lie on its south edge and its links on its north
edge, both east of its SRAM column. Its scan pins lie on its east edge
(scan_in[39:0], scan_out[79:40]) and its west edge (scan_out[39:0],
scan_in[79:40]), each pair of neighbours at the same height, so that every
hop is a straight wire across a plain channel. Top chain i runs west through
segment i of ``u_feedline_3`` to ``u_feedline_0``, turns in the west channel
and returns east through segment 40 + i. Chains 40 to 45 hold the top's own
flops, one of them the ring_clk domain, stitched by location after a first
global placement.

Layout figures
--------------

.. table:: Top level after routing, from sign-off

   ====================================  ==================================
   item                                  result
   ====================================  ==================================
   router violations                     0
   setup slack, func, slow corner        +0.079 ns
   hold slack, fast corner               +0.051 ns
   setup slack, shift, slow corner       +2.656 ns
   IQ paths, setup and hold              +1.81 ns slow, +0.18 ns fast
   clock skew, top registers             86 ps
   static IR drop (estimate)             0.94% VDD, 0.95% VSS (limit 1.0%)
   ports without a buffer                none
   antenna ratio, stricter deck          199.96 (limit 200), no violation,
                                         before the IQ buffers
   DRC, well and buried layer rules      no marker before the IQ buffers,
                                         the other rules not yet run to
                                         the end
   LVS                                   11 of 12 items before the IQ
                                         buffers, the partition's inside
                                         waits for its own run
   ====================================  ==================================
