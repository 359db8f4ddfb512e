Physical design
===============

The tracker is a strip of 5:1 between the channelizer to the south and the
synthesizer to the north. The four ``feedline`` partitions stand in a row from
the west edge, ``u_feedline_0`` to ``u_feedline_3``, and the top's own logic
fills the east end. A bus channel along the north edge carries the links
between the partitions and the east end. Scan chains pass between neighbouring
partitions across the plain channels.

Each figure below names the run that gave it. Run rel-1 is release 1.0's
run on a clean checkout of commit 03ab88a, and run rc-11 is the sign-off of
release 1.1's candidate, whose figures run rel-11 on a clean checkout of
commit bf5fe09 repeated exactly. The floorplan, grid and strip are the same in both,
so figures of rel-1 that describe them still hold, while the layout figures
of the levels come from rc-11. They are
read from the flow's logs and reports of both levels and from the sign-off of
each level. The top is laid out and signed off on the partition's views of the
same run. The development runs named below are described in the run records.

Floorplan
---------

The outline may not exceed 7.0 mm², so a strip of 5:1 measures at most
5,916 x 1,183 um, and the die is exactly that. The partition gets whatever
the margins, channels and the east end leave of it. Each of those was sized
in run area-c from the top's layout of the run before it, as it was placed,
repaired and routed, and the released layout keeps these sizes.

Along the height, the south margin holds the IQ port buffers. A lane's 34
buffers (``sg13g2_buf_2``, 2.4 um) stand under 130 um of pins at a pitch of
3.84 um, so one row would hold them, and a second row lets the legalizer
keep each buffer within a few um of its pin. The margin is two rows and the
2 um macro halo, rounded up to a row and a Metal3 track. The bus channel
must carry, at the east edge of ``u_feedline_3``, 53 nets that every cut
sees (the sequencer broadcast of 15, both directions of the ring at 17 each
and four control nets) and 41 for each partition (the retune link in three
beats of 12 bits with its valid, credit and sent, and the shift update with
its valid, lane, tone and 16 bits of shift), 217 nets, which the placement
of run area-c counted as 224 with the top's own (220 in run rel-1). At 70%,
224 nets take 320 free tracks on Metal3 and Metal5. The vias of the
TopMetal2 pair in the channel block 49 Metal5 tracks, and every rail of a
channel row blocks one Metal3 track, so the channel keeps eight rows over
the partitions, which hold its repeaters and credit registers at about 5% of
their area. A channel of 82.18 um then gives 390 tracks, of which 331 are
free.

Along the width, the west channel carries the 40 turns of the scan chains
at the west edge of ``u_feedline_0``. Each turn joins two neighbouring pins
and fits in a single vertical track, so the channel is 2.88 um, six tracks.
The plain channels hold no rows and carry the straight scan hops on Metal3
and at most 28 vertical wires on Metal2 and Metal4, which need 10.08 um at
70%. They are 10.56 um. The partitions stand on a step of the partition
width plus the plain channel, on the 0.48 um grid of the vertical tracks,
so that their pins line up with the top's tracks.

The east end is not narrowed. Its two frame buffer columns take 237.6 um
with their halos, and the top's synthesized cells (172,270 um², 205,176 um²
with the scan flops) fill 273,600 um² of rows at the placement density of
75%. The east end holds 276,747 um² of rows, 1% more. Timing repair and the
clock tree raise the top's cells in the east end to 230,964 um², or 83.5% of
its rows, in the routed layout.

.. table:: Strip budget, derived in run area-c and kept in run rel-1

   =====================  ==========  ==========================================
   item                   size        derived from
   =====================  ==========  ==========================================
   south margin           11.34 um    two rows of IQ buffers and the halo
   partition height       1,089.48    what the margin and channel leave
   bus channel            82.18 um    224 nets on 320 free tracks at 70%,
                                      49 Metal5 tracks under the TopMetal2
                                      vias, eight rows of rails
   west channel           2.88 um     one track of scan turns, and clearance
   plain channel          10.56 um    28 vertical wires at 70% of the tracks
   partition width        1,362.24    what the channels and east end leave
   partition step         1,372.80    width plus plain channel
   east end               432.48 um   frame buffer columns, top cells at 75%
   partition core         1,361.28 x  one site inside the east and west
                          1,084.86    edges, whole rows from the die origin
   =====================  ==========  ==========================================

The partition's core stays one site from its east and west edges. Its rows
start on a whole row height from the die origin, so the core runs from
y 3.78 to 1,088.64 um and holds 287 rows. A 288th row would need the rows
to start 0.42 um from the die edge, and the abstract's obstructions then
cover the pins on the north and south edges, which the top's router can no
longer reach. Its SRAMs need no more, because their buried n-layer only has
to keep clear of wells beside them, and the nearest rows of the top are a
plain channel away. Each SRAM stands one Metal1 track below a row edge. Its
top edge then lies 2.6 um under the next row, whose n-well, if the row is
flipped, keeps 2.2 um from the SRAM's own (NW.b1 asks for 1.8 um). On a
row edge the gap would be 2.18 um and the wells 1.79 um apart. The partition cannot grow in height. The margin and
the core margins give back 10.5 um, which the bus channel needs to keep the
via-blocked tracks off its count. Narrower TopMetal2 straps for the
channel's pair would free about 27 Metal5 tracks and one more row.

.. table:: Outline, run rel-1 (commit 03ab88a)

   =================================  ===========================
   item                               size
   =================================  ===========================
   die                                5,916.00 x 1,183.00 um
   area                               6.999 mm² (limit 7.0 mm²)
   partition                          1,362.24 x 1,089.48 um
   partition step                     1,372.80 um
   partitions at x                    2.88 + p x 1,372.80, y 11.34
   east end                           432.48 um, from x 5,483.52
   bus channel                        82.18 um, from y 1,100.82
   south margin rows                  y 0 to 7.56 um, under each partition
   =================================  ===========================

The floorplan script stops if the bus channel falls below 81.8 um or the east
end cannot hold the frame buffer.

East end
--------

The east end is only 15.84 um wider than a 256x32 SRAM (416.64 x 118.78 um).
A single column of upright SRAMs would leave the logic below each one no
path north except over TopMetal1, and the first global route of that
arrangement (run top-1) needed 746 nets across an edge with 170 tracks. The
four SRAMs therefore lie on their side in two columns, each 833 um tall. The
west column (R90) stands half a plain channel from ``u_feedline_3``, the
east column (R270) the 2 um macro halo from the die edge, and both face
their pin edges towards a channel of 187.46 um between them, which holds the
frame buffer's logic. The packetizer pins lie on the east edge beside the
east column and reach the channel over it on Metal5. The sequencer, the ring
master and the arbiter stand above the columns, the arbiter in the
north-east corner under the retune and modulation pins.

The synthesized top has 9,315 standard cells (2,267 registers) beside the
four partitions and the four SRAMs, with 172,270 um² of cell area, or
205,176 um² after the scan flops are swapped in. Global placement is kept
out of the bus channel over the partitions by a soft blockage, so that it
holds only the repeaters that are legalized into it. The top's logic then
fills the east end's rows to 74%, against a placement density of 75%.

Bus channel
-----------

The bus channel runs over all four partitions and joins the east end at its
north edge. Signals run east and west on Metal3 and Metal5, both at a pitch
of 0.42 um, and drop to the partition pins on Metal2 and Metal4. The
82.18 um channel holds 390 tracks on the two layers. The via stacks of the
TopMetal2 pair block 49 Metal5 tracks and the rails of the eight channel
rows 10 Metal3 tracks, which leaves 331, of which at most 70% may be used.

The placement script counts, at the east edge of each partition, every net
with pins on both sides of the edge and one at or above the channel, and it
stops if any count exceeds 70% of the free tracks. A track counts as free
only if no supply wire or via touches it over the partitions. Long links are
counted once for each repeater segment that crosses the edge. The floorplan
check repeats the count on the placed layout. With the synthesized netlist
and repeaters every 600 um at most, the placement gives:

.. table:: Nets across the bus channel, placement of run rel-1 (commit 03ab88a)

   =========================  ======  ===========
   cut at the east edge of    nets    track use
   =========================  ======  ===========
   ``u_feedline_0``           94      28.4%
   ``u_feedline_1``           133     40.2%
   ``u_feedline_2``           177     53.5%
   ``u_feedline_3``           220     66.5%
   =========================  ======  ===========

A new link bit or an extra register stage in the channel must be checked
against this table.

Supply grid
-----------

The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
TopMetal2 straps run the whole length of the strip and are the block's
supply pins. They are 10 um wide, in VDD and VSS pairs 5 um apart (TM2.bR,
which applies to lines wider than 5 um running side by side for over 50 um),
with one pair every 60 um, so neighbouring pairs stand 35 um apart. One pair
lies in the bus channel, and the others pass over the partitions, where they
are joined to the partitions' TopMetal1 supply pins at every crossing. The
grid script starts the pitch from a pair in the middle of the channel and
moves it by the least amount that keeps every strap the 2 um macro halo off
the top edge of each frame buffer column (see below). In run rel-1 it moves
12.63 um down, so the channel pair runs from y 1,116.78 to 1,141.78 um and
the pair below the column tops ends at 841.78 um, 2 um under them.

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
ends. Its straps are 3 um wide and 2.5 um apart, so TM2.bR does not apply
(VSS at y 0.42 to 3.42 um, VDD at y 5.92 to 8.92 um). The pair ends 2.4 um
under the partitions, because vias any nearer to their TopMetal1 supply pins
are refused and the margin's VDD straps are then left unconnected. The Metal4
straps cross the band of IQ pins as well. The pin order puts every IQ pin
that would lie within 0.5 um of a strap on the nearest clear Metal4 track, at
most 1.92 um away, and the wire from its buffer to the partition pin takes
the jog. The floorplan stops if an IQ pin lies on a strap.

Metal4 is blocked in the gap of 6.72 um between the two SRAMs of each frame
buffer column, and under the lower SRAM of each column. The gap holds no
rows, but without the blockage a short piece of a top Metal4 strap stayed
there under the TopMetal2 VDD strap that crosses it, with its own via stack
up to TopMetal2. The SRAM grid is laid out from the SRAM's origin and the
top grid from the die's, so every fifth TopMetal1 strap of the SRAM grid lay
0.04 um beside such a piece and was joined to it by a second via stack. The
router reported 124 cut short and cut spacing violations on Via4, TopVia1
and TopVia2 at x 5504, 5564, 5804 and 5864 um, y 425 um (run top-2), and
none once the gap was blocked (run top-3). A TopMetal2 strap that overlaps
the top edge of a column causes the same conflict there, because the rows
above the column bring a top Metal4 strap and the SRAM grid extends its
TopMetal1 straps to the TopMetal2 strap. It was seen with 12 um straps at
the 60 um pitch, and with the 82.18 um bus channel in run area-c, whose
pitch put a VDD strap over y 839.41 to 849.41 um and left 23 cut short and
cut spacing violations at x 5,804 um, y 844 to 849 um. The pitch offset is
therefore derived from the column tops, as given above. The south margin
pair crosses the lower edge of both columns, which stand one row up, and
without the blockage under them the same pieces of Metal4 strap were left
there, 0.04 um beside the SRAM straps at x 5535, 5595, 5835 and 5895 um.

Static IR drop
--------------

The static drop of 3% is shared out as 2.0% in the partition and 1.0% in the
top. The chip's grid joins the TopMetal2 straps where they leave the strip,
so the top's drop is taken with every strap fed at its two ends, at the west
and east edges of the die. Feeding the straps over their whole length would
assume a supply all along the strip and under-state the drop. The south
margin pair is fed the same way. Each partition is counted at 62.84 mW, the
power that the partition's own sign-off in run rel-1 gives for the workload
at the typical corner, and the top's own logic and SRAMs add 24.6 mW, for
276.0 mW in all.

.. table:: Static drop in the top, sign-off

   ================================  =========  =========  =========
   TopMetal2 pairs                   VDD        VSS        run
   ================================  =========  =========  =========
   every 120 um                      1.58%      1.64%      top-3
   every 60 um                       0.963%     0.965%     rel-1
   south margin pair, margin rows    0.27%      0.12%      rel-1
   ================================  =========  =========  =========

The 120 um pitch was signed off only in run top-3, with the partitions of
that time. The margin rows' figures are the worst drop at a cell of those
rows in the sign-off's own solution of run rel-1. The worst point is at
``u_feedline_2``, in the middle of the strip, where the current from both
ends meets. Most of the drop is along the straps, so it scales with their
pitch. The margin under the 1.0% budget is small, and any rise in the
partition's power must be checked against it.

Clock structure
---------------

clk enters at the east edge above the frame buffer. The tree builder takes
each partition's clock pin as a sink with the insertion delay of the
partition's timing view (``max_clock_tree_path``, 1.78 to 2.35 ns at the slow
corner), so the tree runs as a spine along the bus channel and reaches each
partition that much earlier than the top's own registers. The frame buffer
SRAMs stay on the register tree. ring_clk serves only the ring host at the
east end and has a small tree of its own.

.. table:: Clock trees after the tree is built, slow corner, run rel-1

   ==========  ===================  ==========================
   clock       latency at sinks     at the partition clock pin
   ==========  ===================  ==========================
   clk         0.78 to 3.13 ns      1.11 to 1.13 ns
   ring_clk    0.13 to 0.34 ns
   ==========  ===================  ==========================

The spread of latency at the clk sinks is the partitions' insertion delay,
which the tree balances. Sign-off of run rel-1 reads a skew of 89 ps among
the top's own registers, a mean arrival of 3.06 ns at the slow corner and a
clock slew of at most 65 ps.

Inside the partition the SRAMs are left off the tree and clocked ahead of
their read registers. Each SRAM clock pin is fed by an ``sg13g2_buf_8`` from
the tree net whose arrival lies 1.0 ns (within 0.1 ns) ahead of the SRAM's
read registers. The buffer stands beside the driver of that tap and drives
the long wire to the SRAM itself, so the tree net sees a single pin. In run
rel-1 the advances came out at 0.86 to 1.13 ns in the flow, and two SRAMs of
lane 1 fall outside the tolerance (grad 0.86 ns, history 1.13 ns). Each lane
has a region for the rough placement, lane 0 south of the middle band and
lane 1 north of it, so that the gated register groups of a lane stay on its
own side of the strip. The regions are removed before the tree is built.
Sign-off reads a clock skew of 208 ps, a port skew of 115 ps (limit 0.5 ns)
and a mean arrival of 1.84 ns at the slow corner in the partition.

Balance against the partitions' latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of a partition's clock pin depends on the slew at the
pin. The tree reaches the four clock pins early (1.64 ns after the clk port
at ``u_feedline_1`` in the sign-off of run top-m) and delays the top's own
registers by the insertion delay on top of that, so that a register inside
a partition and a register at the top are clocked at about the same time. The top's registers have the longest
latency of the block (a mean of 3.38 ns at the slow corner in run top-m),
and most of it is padding that matches the partitions' latency.

The launch and capture clocks of a channel path share only the trunk. On
the path from ``u_feedline_1/rt_data[2]`` the trees part after 0.77 ns. The
launch side runs 0.87 ns to the partition pin and then through the
partition's arc of 3.05 ns, which holds its 1.85 ns of internal clock. The
capture side runs 2.45 ns through 18 more buffers. The 5% derates act on
both sides apart, about 0.32 ns on this path, and clock reconvergence gives
back only the trunk's share (0.07 ns). A shallower tree inside the
partition would shorten the unshared part on both sides, because the top
would then pad less. Taking the top's link registers off the spine nearer
each partition would shorten only the capture side and move slack from
setup to hold.

The tree was not changed. With the channel repeaters, the channel paths
keep 1.42 ns of setup or more at sign-off (the worst is
``u_sequencer.seq_half`` into ``u_feedline_0``, and the links out of the
partitions keep 2.23 ns), so they do not need the 0.3 ns that a shorter
unshared part would bring. The top's worst setup path, the frame buffer
SRAM read at +0.47 ns, does not cross the boundary.

Antenna diodes
--------------

The partition's abstract carries no antenna figures, so the router cannot see
the gates behind the partition's inputs. Before global routing, an
``sg13g2_antennanp`` is placed beside every partition input that a top cell
drives and beside every top gate that a partition output drives. The scan
hops and the nets from the IQ buffers get none, because a partition drives
them or they are a few microns long. The layout of run rel-1 holds 455 such
diodes and one more that the router's antenna repair added.

The antenna rule at the partition boundary is checked on the top's GDS with
a stricter copy of the kit's antenna deck, in which a diode counts only from
the metal layer that joins it to the gate. On the top's GDS of run rel-1 it
found no marker. The deck reports no ratios for a clean layout. In run
top-3, before the IQ buffers, the highest cumulative metal ratio was 199.96
against the limit of 200, and the highest at a gate within 15 um of a
partition edge was 170.9.

Port buffers
------------

Every port gets a buffer beside its pin after the timing-driven placement.
The IQ inputs get an ``sg13g2_buf_2`` each, inserted right above the pin and
legalized into the rows of the south margin. Global placement is kept out of
the margin by a soft blockage, so the rows hold these 272 buffers, six antenna
diodes at the south-east corner of ``u_feedline_3`` and fill. In run rel-1
every IQ buffer stands within 6.81 um of its pin, and its output crosses the
rest of the margin to the partition pin.

The IQ nets on both sides of the buffers are kept from timing repair,
because a repair buffer on them could only stand far away in the east end.
On the worst IQ paths of run rel-1 the buffer adds 0.17 ns at the slow
corner (setup) and 0.04 ns at the fast corner (hold).

Timing repair
-------------

Sign-off extracts its slow corner with 12% more capacitance than the
extraction rules give and its fast corner with 12% less, and it takes the
kit's cut resistance (20 ohm on Via1 to Via4). The partition's flow uses the
platform's wire values, scales its estimates to these corners in every stage
and repairs setup to a margin of 0.5 ns. Its routed layout is extracted at
the rules' own values with the platform's 2 ohm cuts, so its last report
reads more slack than sign-off. In run rel-1 it read +0.796 ns and sign-off
+0.666 ns.

The top uses wire values fitted to sign-off's extraction and the kit's cut
resistance (run top-m). It scales its estimates to the corners from the
clock tree on, and keeps them unscaled at placement, because scaled repairs
there filled the bus channel past its 70% of tracks at ``u_feedline_3``
(71% in run area-abc). The routed top is extracted once and its capacitance
scaled per corner as sign-off does, so the flow reads the top's setup within
0.05 ns of sign-off. Repair keeps a setup margin of 0.1 ns and a hold margin
of 0.18 ns, which covers the global-route estimate's optimism on hold into
the frame buffer SRAMs. In run top-m the flow read +0.448 ns after routing
and sign-off +0.468 ns. The channel repeaters are kept from repair.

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

The layout follows this derivation. Every partition output except scan gets
an ``sg13g2_buf_8`` beside its pin, in one of the bus channel rows above
it, and one more every 600 um along the channel towards its loads. Links
into the partitions get chains from the east end westwards, each repeater
taking the loads west of it. The repeaters are placed by script before the
timing-driven placement and kept from timing repair, so the legalizer and
repair leave the chains as built. In run top-m each partition pin drives
1.5 to 8.2 fF of wire, a repeater input and a diode, within the 20 fF of its
budget. Each link's delay, from the partition pin to the register at the far
end, with its Manhattan distance as length, is:

.. table:: Channel delay per link, sign-off's extraction at the slow corner, run rc-11

   =====================================  =====  =========  ============  ============  ============
   from                                   links  repeaters  length        delay         after the ECO
   =====================================  =====  =========  ============  ============  ============
   ``u_feedline_0``                       39     8          4.28-4.51 mm  1.97-2.25 ns  2.05-2.39 ns
   ``u_feedline_1``                       39     5 or 6     2.90-3.19 mm  1.30-1.65 ns  1.38-1.73 ns
   ``u_feedline_2``                       39     3          1.54-2.06 mm  0.74-1.40 ns  0.78-0.99 ns
   ``u_feedline_3``                       39     1          0.37-1.01 mm  0.58-1.24 ns  0.83-1.52 ns
   ring hop into the next partition       17     2          1.09 mm       0.45-0.58 ns  0.44-0.61 ns
   ring hop to the ring master            17     1          0.42-0.50 mm  0.82-0.90 ns  0.88-1.04 ns
   =====================================  =====  =========  ============  ============  ============

Delays run from the partition pin to the link's one load, a register or the
next partition's pin, with the 5% late derate of the constraints. The ECO
column is timed under the updated kit. The links of ``u_feedline_3`` and the
hops to the ring master also carry hold buffers, which give most of their
delay, and two links of ``u_feedline_2`` carry a repair buffer in the frozen
top (1.38 and 1.40 ns).

The long links take 0.45 to 0.52 ns/mm, up to 15% more per mm than the
derivation's 0.45 ns/mm. The crowded channel has about 0.22 fF/um at the
slow corner against the derivation's 0.18 fF/um, and every stage has a
stack of 20 ohm cuts at both ends, which the derivation leaves out, while
the derivation's wire resistance (1.5 ohm/um) is three times the extracted
0.44 ohm/um. The slowest link is 2.25 ns
(``u_feedline_0/fb_shift[3]`` over 4.46 mm), and 2.39 ns after the ECO
(``u_feedline_0/rt_data[9]``, 2.27 ns without the derate), inside the 2.5 ns
taken for the channel. The ECO's added capacitance raised the extracted
capacitance of the channel nets by a median of 10% and their delay by about
5%.

The IQ path has no top register. The partition's IQ budget is the top's
2.6 ns plus the top's port buffer and the short wire across the south margin
(0.3 ns) and the clock imbalance (0.1 ns), which gives 3.0 ns. The partition
then has 3.25 ns from the pin to its input register, and the top's 2.6 ns
stays valid as long as the partition meets its own budget. On the
routed top of run rel-1, timed on sign-off's netlist and parasitics, the
worst IQ path into a partition has 1.73 ns of setup slack at the slow
corner and 0.12 ns of hold slack at the fast corner.

The scan ports of the top follow from the partition's. Chains 0 to 39 enter
and leave ``u_feedline_3`` at its east edge, across the 432 um of the east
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

Setup and hold slack is sign-off's worst per mode at the slow corner
(1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC).
Power is that of the workload test in mode func at the typical corner.
The IQ paths are timed again on sign-off's netlist and parasitics, and the
figures at the floorplan and of the SRAM clock advance come from the flow's
logs of the same run.

.. table:: Top level, run rc-11, from sign-off

   ====================================  ==================================
   item                                  result
   ====================================  ==================================
   router violations                     0
   setup slack, func, slow and fast      +0.443 ns, +2.171 ns
   hold slack, func, slow and fast       +0.374 ns, +0.101 ns
   setup slack, shift, slow and fast     +2.878 ns, +4.657 ns
   hold slack, shift, slow and fast      +0.374 ns, +0.101 ns
   clock skew, top registers             85 ps
   clock latency, clk and ring_clk       3.70 ns and 0.37 ns, slow
   clock port skew, clk                  46 ps (limit 500 ps)
   clock slew                            49 ps (limit 150 ps)
   static IR drop                        0.920% VDD, 0.922% VSS
                                         (limit 1.0%)
   power                                 265.1 mW, each partition at
                                         59.96 mW
   ports without a buffer                none
   DRC, main and extra rules             0 violations, 862 rules
   LVS                                   pass, 35,289 instances and
                                         14,992 nets
   antennas, router and sign-off         0 nets
   die                                   5,916 x 1,183 um, 6.999 mm²
   ====================================  ==================================

.. table:: Partition, run rc-11, from sign-off

   ====================================  ==================================
   item                                  result
   ====================================  ==================================
   router violations                     0
   setup slack, func, slow and fast      +0.658 ns, +1.579 ns
   hold slack, func, slow and fast       +0.264 ns, +0.067 ns
   setup slack, shift, slow and fast     +26.175 ns, +27.171 ns
   hold slack, shift, slow and fast      +0.264 ns, +0.067 ns
   clock skew                            296 ps
   clock latency                         1.80 ns, slow
   clock port skew                       194 ps (limit 500 ps)
   clock slew                            138 ps (limit 150 ps)
   static IR drop                        0.096% VDD, 0.097% VSS
                                         (limit 2.0%)
   power                                 59.96 mW
   DRC, main and extra rules             0 violations, 862 rules
   LVS                                   pass, 65,740 instances and
                                         23,143 nets
   antennas                              0 nets
   utilization                           60.4% at the floorplan with
                                         its scan flops (target 62%),
                                         64.5% routed
   die                                   1,362.24 x 1,089.48 um
   ====================================  ==================================

.. rubric:: Slack by level and corner

Slack left at each level, in ns, from sign-off in run rc-11 (worst over
the paths of each mode and corner; the ECO configurations are timed with the
updated kit). Shift hold at the slow and typical corners equals func hold
there.

.. list-table::
   :header-rows: 1

   * - configuration
     - func setup slow
     - func setup typ
     - func setup fast
     - func hold slow
     - func hold typ
     - func hold fast
     - shift setup slow
     - shift hold fast
   * - ``feedline``
     - +0.658
     - +1.254
     - +1.579
     - +0.264
     - +0.151
     - +0.067
     - +26.175
     - +0.067
   * - ``tracker``
     - +0.443
     - +1.704
     - +2.171
     - +0.374
     - +0.191
     - +0.101
     - +2.878
     - +0.101
   * - ``feedline_eco``
     - +0.332
     - +1.121
     - +1.542
     - +0.301
     - +0.172
     - +0.090
     - +25.955
     - +0.090
   * - ``tracker_eco``
     - +0.295
     - +1.621
     - +2.133
     - +0.536
     - +0.314
     - +0.184
     - +2.545
     - +0.184

The setup figures of the partition in func are recovery checks on the reset
tree. Its worst register-to-register setup slack is +0.768 ns. DRC at each
level treats the level below and the SRAMs as black boxes, so markers inside
them are not counted. The marker files hold 516 NW.b1 markers inside two of
the partition's SRAMs and five M2.d markers inside ``u_feedline_2`` and
``u_feedline_3`` near their north edge at the top, where the partition's own
run has none. The stricter antenna deck ran on the top's GDS only.
