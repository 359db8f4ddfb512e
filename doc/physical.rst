Physical design
===============

The tracker is a strip of 5:1 between the channelizer to the south and the
synthesizer to the north. The four ``feedline`` partitions stand in a row from
the west edge, ``u_feedline_0`` to ``u_feedline_3``, and the top's own logic
fills the east end. A bus channel along the north edge carries the links
between the partitions and the east end. Scan chains pass between neighbouring
partitions across the plain channels.

Each figure below names the run that gave it. Run rel-1 is release 1.0's
run on a clean checkout of commit 03ab88a, run rel-11 is release 1.1's on
commit bf5fe09 (with its candidate rc-11, which it repeated exactly), and
run rel-12 is release 1.2's on a clean checkout of commit 5b2a476. The
floorplan, grid and strip are the same in all three, so figures of rel-1
and rc-11 that describe them still hold, while the layout figures of the
levels come from rel-12. They are read from the flow's logs and reports of
both levels and from the sign-off of each level. The top is laid out and
signed off on the partition's views of the same run. The development runs
named below are described in the run records.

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
the wire to the SRAM through repeaters, so the tree net sees a single pin. In run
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

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree is sized from the sinks' layout and the library's
limits, so that the slew at every pin of the clock network (buffers,
inverters, clock gates, register and SRAM clock pins) stays within 135 ps
at the slow corner. The specification's limit is 150 ps. The 15 ps between
them cover the difference between the flow's estimates and sign-off's
extraction and the 12% of added capacitance of the kit update, which raises
the slew of a wire-loaded net by 5 to 10%. ``make check-clock-slew-DATABASE``
holds every finished database, frozen and ECO, to 135 ps at the slow corner
and 150 ps at the others, in both modes.

The sinks are 3,313 scan flops and 65 clock gates, and the six SRAMs are
clocked apart. A flop's clock pin loads about 2.75 fF at the slow corner.
Routed clock wire extracts at about 0.17 fF/um at the slow corner and
0.19 fF/um after the kit update. The read registers of each SRAM stand in
the band under its pin edge, so their clusters are lines, while the other
flops are packed in the lanes and the middle band.

.. table:: Tree settings

   ======================  ==============================  =================================================
   setting                 value                           reason
   ======================  ==============================  =================================================
   sinks per cluster       8                               the library's fanout limit, which binds clocks too
   cluster diameter        60 um                           up to 120 um of wire, 20 fF at slow, and 22 fF of pins
   tree cells              inv_4, inv_8, buf_4, buf_8      drive 1 and 2 were sized for short wires and slow
                                                           once moved, drive 16 is banned by the kit update
   load share              0.04 of a cell's own limit      48 fF on a drive-4 cell, 96 fF on a drive-8 cell
   root buffer             buf_8                           drives the first wire, halfway to the clock port
   SRAM clock repeaters    buf_8, every 250 um             56 fF a stage at the slow corner after the ECO
   ======================  ==============================  =================================================

The tree builder bounds the slew only at register pins. Above the leaves
it balanced the gated branches with nets of up to 2.4 mm. A bound on the
distance between tree cells held them, but the balancing then took 20 to 22
levels and 2.6 ns of latency. The load share holds every cell of the tree
to about 80 ps of output slew at the slow corner after the ECO (an inv_8 at
94 fF gives 80 ps, an inv_4 at 46 fF gives 68 ps), whatever its level, and
keeps the tree at up to 17 levels and about 2 ns of latency.

The builder places the first cell of a gated branch among the branch's
sinks, so the drive-1 clock gate (``sg13g2_slgcp_1``) drove the whole wire
to it. That cell is moved beside its gate, where it takes the wire on
itself, and where the gate drives several cells of its branch, or an inv_8
(21 fF of input), a ``sg13g2_buf_4`` (3.5 fF) is put beside the gate to
drive them. A moved cell whose loads lie more than 200 um away gets a
``sg13g2_buf_8`` halfway to them. The root buffer is moved halfway to the
clock port in the same way, so that the port's driver and the root share
the wire.

The SRAM clock taps lie in the upper levels of the tree, near the middle of
the partition, 500 to 1,150 um of wire away from the SRAMs' clock pins. The
wire runs east under the SRAM's pin edge and then north or south to the
tap, and a repeater stands every 250 um along it. The repeaters add delay
that the tap choice absorbs. The taps aim at half the tolerance, because
routing took up to 40 ps more from the advance than the estimates. In run
sp-1 the advances came out at 0.92 to 1.10 ns after the tree and 0.89 to
1.05 ns routed, so the two history SRAMs end up to 0.12 ns short of 1.0 ns,
just outside the tolerance. Their read paths keep over 1.2 ns of setup
slack.

The timing repairs after the tree moved the read registers' leaf buffers
up to 90 um from their clusters at the size chosen for 20 um. Every cell of
the tree is therefore held in place during the legalization that follows
the taps, which places only the cells moved beside their drivers and the
SRAM clock buffers, and every clock cell is held in place and size after
it.

.. table:: Worst slew over every pin of the clock network, ps, run rel-12

   ==================  ======  ======  ======  ==========================================
   database            slow    typ     fast    worst pin at the slow corner
   ==================  ======  ======  ======  ==========================================
   feedline            103.8   75.6    58.8    clock pin of lane 0's gradient SRAM
   feedline_eco        108.2   79.8    62.6    the same
   tracker             94.6    61.5    44.1    an upper buffer of the register tree
   tracker_eco         98.5    65.5    46.7    a leaf buffer of the register tree
   ==================  ======  ======  ======  ==========================================

The partition's register clock pins read at most 78 ps at the slow corner,
and 82 ps after the ECO. Its tree has 1,445 cells from the tree builder in
up to 17 levels, with the moved and added cells and the SRAM clock
repeaters beside them. Sign-off reads a clock skew of 170 ps (189 ps after
the ECO), a port skew of 89 ps and a mean arrival of 1.96 ns at the slow
corner.

The top's tree is built with the same cells, load share and moves. Its root
stood about 400 um from the clk port, where the port's drive-4 driver read
135 ps at the root after the ECO, so a drive-8 buffer halfway between them
halves that wire. The frame buffer's first clock gate drove an inv_8 at
155 ps, which the buffer beside the gate brought under 100 ps.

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
The IQ inputs get an ``sg13g2_dlygate4sd1_1`` each, inserted right above the
pin and legalized into the rows of the south margin. The IQ nets are kept
from repair, so these delay cells give the hold into the partitions' IQ
registers, which flat timing read 0.019 ns short with ``sg13g2_buf_2``
during run sp-1. Global placement is kept out of
the margin by a soft blockage, so the rows hold these 272 buffers, six antenna
diodes at the south-east corner of ``u_feedline_3`` and fill. In run rel-1
every IQ buffer stands within 6.81 um of its pin, and its output crosses the
rest of the margin to the partition pin.

The IQ nets on both sides of the buffers are kept from timing repair,
because a repair buffer on them could only stand far away in the east end.
On the worst IQ paths of run rel-1 the ``sg13g2_buf_2`` added 0.17 ns at the
slow corner (setup) and 0.04 ns at the fast corner (hold). With the delay
cells, flat timing's worst hold at the fast corner is +0.034 ns.

Timing repair
-------------

Sign-off extracts its slow corner with 12% more capacitance than the
extraction rules give and its fast corner with 12% less, and it takes the
kit's cut resistance (20 ohm on Via1 to Via4). The partition's flow uses
wire values fitted to sign-off's extraction of the routed partition, with the
kit's cut resistance (``flow/feedline/wire_rc.tcl``, run co-p), and scales its
estimates to these corners in every stage. The routed partition is extracted
once and its capacitance scaled per corner as sign-off does, so the flow reads
the five paths of the correlation record from 0.02 ns above to 0.07 ns below
sign-off. Until release 1.1 the partition was extracted at the rules' own
values with the platform's 2 ohm cuts, and its flow read +0.794 ns where
sign-off read +0.658 ns (run rel-11).

The partition's repair keeps a setup margin of 0.4 ns. Of this, 0.1 ns
covers the flow's remaining difference from sign-off, and 0.3 ns is left for
the kit-update ECO, whose 12% more capacitance and second stage in every
rebuilt cell took 0.33 ns of the partition's setup in run rel-11. The hold
margin is 0.1 ns. The reset tree is built by script (``buffer_port_tree``) of
``sg13g2_buf_8`` cells and kept from repair in the frozen flow and in the
ECO, because repair made some of its upper buffers size 16, which the kit
update bans, and the ECO's repair then strung repeaters along it. A scan
input's port buffer drives the first flop of its chain, often a read
register under an SRAM, and repair leaves port buffers and their nets alone,
so each chain starts behind an ``sg13g2_dlygate4sd2_1`` on whose output hold
repair can go on. Nets that the routing stage's repair leaves above the
library's fanout of 8 have their farthest loads put behind one more buffer.

The top uses wire values fitted to sign-off's extraction and the kit's cut
resistance (run top-m). It scales its estimates to the corners from the
clock tree on, and keeps them unscaled at placement, because scaled repairs
there filled the bus channel past its 70% of tracks at ``u_feedline_3``
(71% in run area-abc). The routed top is extracted once and its capacitance
scaled per corner as sign-off does, so the flow reads the top's setup within
0.05 ns of sign-off. Repair keeps a setup margin of 0.1 ns and a hold margin
of 0.18 ns, which covers the global-route estimate's optimism on hold into
the frame buffer SRAMs. In run top-m the flow read +0.448 ns after routing
and sign-off +0.468 ns. The channel repeaters are kept from repair, and so
are the nets between them and from a partition pin to its first repeater.
The net from a top register to its first repeater is left to repair, because
the timing-driven placement can draw the register far from the repeater that
the rough placement put beside it (the credit link into ``u_feedline_0``
drove 390 fF unrepaired in run sp-1).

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

Spare cells
-----------

Both levels hold a pool of spare cells for a fix of function in metal only.
A fix of a few gates and one or two flops in any unit must find its cells
within reach of the logic that it changes, so the pool is built of small
clusters spread over the standard-cell area of each level. Release 1.3's
PAUSE fix takes nine spares of each partition copy, a flop, a mux, three
AND-OR gates, two buffers, a NOR and an inverter, from clusters 5, 14 and 20
(chapter Integration, The PAUSE fix).

Mix
~~~

A changed condition takes a NAND or NOR and an inverter, a changed select a
two-input mux, a compare bit an XOR or XNOR, an added term an AND-OR, a new
state bit or pipeline stage one or two flops, and a far load a buffer. Each
cluster holds the mix below, two of the commonest kinds, and the tie cells
for its inputs. The library has XOR and XNOR in drive 1 only and no OR-AND
of drive 2 (``sg13g2_o21ai_1`` is banned by the kit update), so the AND-OR
``sg13g2_a21o_2`` serves for both. The flop is the non-scan
``sg13g2_dfrbp_2``, with reset and both outputs, because spares stay out of
the scan chains. None of the kinds is among those that the kit update bans
(the four-input mux, the drive-1 AND-OR-invert and OR-AND-invert cells and the
16x buffer and inverter), so the kit-update ECO leaves the pool as it is.

.. table:: One cluster

   ====================  =====  ==========  ==============================
   cell                  count  area µm²    for
   ====================  =====  ==========  ==============================
   ``sg13g2_dfrbp_2``    2      108.9       state bit or pipeline stage
   ``sg13g2_nand2_2``    2      21.8        condition
   ``sg13g2_nor2_2``     2      21.8        condition
   ``sg13g2_inv_2``      2      14.5        polarity
   ``sg13g2_mux2_2``     1      20.0        select
   ``sg13g2_xor2_1``     1      14.5        compare, parity
   ``sg13g2_xnor2_1``    1      14.5        compare
   ``sg13g2_a21o_2``     1      14.5        added term
   ``sg13g2_buf_4``      1      14.5        far load
   ``sg13g2_tielo``      4      29.0        inputs, eight per tie
   ====================  =====  ==========  ==============================

A cluster is 17 cells and 274 µm² in two rows of about 38 µm.

Reach and pitch
~~~~~~~~~~~~~~~

A spare at Manhattan distance d from the net that it joins adds a wire of d
to the spare, driven by the net's own driver, and a wire of d back, driven by
the spare. At the slow corner a drive-2 gate takes 3.8 ps per fF and the XOR
9.2 ps per fF (Liberty, slope over 5 to 100 fF), and a signal wire of the
partition has 0.185 fF/µm (0.165 fF/µm nominal, times 1.12). The RC of the
wires themselves adds about 10 ps at 200 µm. The detour costs

.. math::

   t = (R_{net} + R_{spare}) \cdot c \cdot d

which is 1.41 ps/µm with a drive-2 spare and 2.4 ps/µm with the XOR, both
after a drive-2 driver.

The budget for the detour is 0.5 ns. In sign-off of run rel-11, 3,345 of the
partition's 3,490 register inputs (96%) keep at least 1.25 ns of setup slack
at the slow corner, and all but two keep 1.0 ns. A fix of two stages at about
0.25 ns each and a detour of 0.5 ns then leaves 0.25 ns on 96% of the
registers. The budget reaches 355 µm with a drive-2 spare and 208 µm with
the XOR.

On a square grid of pitch p no point lies farther than p from the nearest
cluster in Manhattan distance. A pitch of 200 µm keeps every drive-2 spare
within 0.28 ns and the XOR within 0.48 ns of detour. The top's wires are
heavier (0.23 fF/µm nominal), so its drive-2 spares reach 200 µm within
0.39 ns, still within the budget.

Clusters
~~~~~~~~

The clusters are placed after the timing-driven global placement on a grid
over each level's standard-cell area, with columns and lines spread evenly
and no farther apart than 200 µm, and one or two more at the centre of the
cells of each unit where a fix is most likely. A unit's cells are cut into
halves along the longer side of their spread for two clusters. A grid point
with no two free rows within half a pitch, as on a macro, gets no cluster.

- Partition: the lanes' rows east of the SRAM column, 577 by 1,085 µm, take
  a grid of three columns 192 µm apart and six lines 181 µm apart. The SRAM
  column and its read-register channels get none. ``u_tracker_datapath``
  gets two more and ``u_ring_node`` one, 21 clusters in all.
- Top: the east end, 432 by 1,183 µm from the half channel beside
  ``u_feedline_3`` to the east edge, takes the same grid. Eight of its 18
  points lie on the frame buffer SRAMs, so ten clusters stand in the channel
  between the SRAM columns and above them. ``u_sequencer``,
  ``u_retune_arbiter`` and ``u_ring_master`` get one more each, 13 clusters
  in all. The bus channel gets none.

The legalizer places the clusters with the rest of the cells, and they are
then held where they stand. Every input of a spare, the clock, data and reset
of a flop too, is tied low by the cluster's ``sg13g2_tielo`` cells, at most
eight inputs a tie. Every output is left open. The spare flops' clock is
tied, so they load no clock net and the tree builder does not see them, and
they are left out of the scan chains. The cells and their tie nets are kept
from repair, resizing and removal (``set_dont_touch``). The ECO reads the
frozen layout from its DEF, which keeps no such mark, and sets it again by
name. Every spare and tie is named ``spare_NN_...`` after its cluster.

.. table:: Pool, run rel-12

   ==========  ========  =====  ========  ==================================
   level       clusters  cells  area µm²  share of the placed standard cells
   ==========  ========  =====  ========  ==================================
   feedline    21        357    5,753     1.37% of 420,422 µm²
   tracker     13        221    3,562     1.27% of 281,056 µm²
   ==========  ========  =====  ========  ==================================

The partition's starting utilization, with its scan flops and the pool,
is 60.7% (332,175 µm² of standard cells at the floorplan, 5,753 µm² of spares
and 559,083 µm² of SRAMs over a core of 1,476,798 µm²). The floorplan check
adds the pool's area from the placed layout. ``make layout-checks`` counts the
pool in the frozen and the ECO database of both levels (kinds and numbers
per cluster, inputs on the pool's own ties, outputs open, no spare on a scan
net, the ECO's pool where the frozen one stands), and refuses a layout in
which one spare is missing, one drives a net of the design and one flop sits
on a scan chain (``tests/cases/spares_bad.sed``).

Layout figures
--------------

Setup and hold slack is sign-off's worst per mode at the slow corner
(1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC).
Power is that of the workload test in mode func at the typical corner.
The IQ paths are timed again on sign-off's netlist and parasitics, and the
figures at the floorplan and of the SRAM clock advance come from the flow's
logs of the same run.

.. table:: Top level, run rel-12, from sign-off

   ====================================  ==================================
   item                                  result
   ====================================  ==================================
   router violations                     0
   setup slack, func, slow and fast      +0.404 ns, +2.074 ns
   hold slack, func, slow and fast       +0.278 ns, +0.054 ns
   setup slack, shift, slow and fast     +1.415 ns, +4.095 ns
   hold slack, shift, slow and fast      +0.278 ns, +0.054 ns
   clock skew, top registers             59 ps
   clock latency, clk                    4.24 ns, slow
   clock port skew, clk                  24 ps (limit 500 ps)
   clock slew, register pins, typical    48 ps (limit 150 ps)
   clock slew, every clock pin, slow     94.6 ps, 98.5 ps after the ECO
   static IR drop                        0.975%, 0.995% after the ECO
                                         (limit 1.0%)
   power                                 280.2 mW, each partition at
                                         63.38 mW
   ports without a buffer                none
   DRC, main and extra rules             0 violations
   LVS                                   pass
   antennas, router and sign-off         0 nets
   spare pool                            13 clusters, 221 cells
   die                                   5,916 x 1,183 um, 6.999 mm²
   ====================================  ==================================

.. table:: Partition, run rel-12, from sign-off

   ====================================  ==================================
   item                                  result
   ====================================  ==================================
   router violations                     0
   setup slack, func, slow and fast      +0.332 ns, +1.582 ns
   hold slack, func, slow and fast       +0.310 ns, +0.087 ns
   setup slack, shift, slow and fast     +25.843 ns, +26.994 ns
   hold slack, shift, slow and fast      +0.310 ns, +0.087 ns
   clock skew                            170 ps
   clock latency                         1.96 ns, slow
   clock port skew                       89 ps (limit 500 ps)
   clock slew, register pins, typical    50 ps (limit 150 ps)
   clock slew, every clock pin, slow     103.8 ps, 108.2 ps after the ECO
   static IR drop                        0.148% (limit 2.0%)
   power                                 63.38 mW
   DRC, main and extra rules             0 violations
   LVS                                   pass
   antennas                              0 nets
   utilization                           60.7% at the floorplan with
                                         its scan flops and the spare
                                         pool (target 62%)
   spare pool                            21 clusters, 357 cells
   die                                   1,362.24 x 1,089.48 um
   ====================================  ==================================

.. rubric:: Slack by level and corner

Slack left at each level, in ns, from sign-off in run rel-12 (worst over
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
     - +0.332
     - +1.153
     - +1.582
     - +0.310
     - +0.170
     - +0.087
     - +25.843
     - +0.087
   * - ``tracker``
     - +0.404
     - +1.555
     - +2.074
     - +0.278
     - +0.123
     - +0.054
     - +1.415
     - +0.054
   * - ``feedline_eco``
     - +0.133
     - +1.031
     - +1.478
     - +0.396
     - +0.232
     - +0.136
     - +25.928
     - +0.136
   * - ``tracker_eco``
     - +0.388
     - +1.457
     - +2.016
     - +0.463
     - +0.264
     - +0.143
     - +1.267
     - +0.143

The worst setup of the partition in func is a recovery check on the reset
tree, from ``rst_n`` to a read register under lane 1's sums SRAM
(+0.332 ns). Its worst path between registers reads +0.494 ns. DRC at each
level treats the level below and the SRAMs as black boxes, so markers inside
them are not counted. The marker files of run rel-12 were not read, and the
stricter antenna deck was not run on its GDS.

165 MHz grade
-------------

The 165 MHz grade is a second layout of the block for the chip's next variant,
which runs clk at 6.060 ns and must refresh every tone at 322.0 kHz or more.
ring_clk stays at 50 ns and scan shift at 40 ns. A frame still takes 512
cycles, and the refresh is therefore 165 MHz / 512 = 322.3 kHz, and the retune
latency in cycles does not change. The layout takes the same slot in the chip:
the outline, the top-level pins and their order, the routing layers of both
levels and the strip budget of this chapter stay as they are. It is built from
the released RTL with the PAUSE patch and the grade's own RTL patch (chapter
Specification, SRAM accesses at 165 MHz), on the updated kit from synthesis on.
Its estimates, extraction and sign-off all carry the 12% more capacitance of
Metal1 to Metal5, and no banned cell enters either level. No ECO follows it.
Hold is fixed at the fast corner in the flow, and the layout is signed off as
built, against the limits of ``feedline_165`` and ``tracker_165``. The grade
keeps the port budgets of the specification, the IR shares of 2.0% and 1.0%,
the starting utilization of 62% with scan flops and spares, and a clock slew of
at most 135 ps at every clock pin at the slow corner.

The settings of the grade are derived below from the layouts of run rel-12 and
the development runs named. Every figure given for the grade is an estimate
until its first layout replaces it.

Paths that set the period
~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 0.391 ns shorter. A path between registers of one level loses all
of it. A partition input loses it inside the partition, because its budget at
the pin comes from the channel's wire and not from the period (see Port budgets
of the grade below). The updated kit then costs each path its share of 12% more
wire capacitance and of the cells that are banned.

The capacitance's cost is taken from the correlation of the partition (run co-p
on rel-11's layout), where the step from nominal capacitance to 1.12 times
nominal cost the reset recovery 0.079 ns and the lane paths 0.103 to 0.126 ns.
The kit's 12% is the same step once more. On the channel, the kit update raised
the extracted capacitance of the links by a median of 10% and their delay by
about 5%, and the slowest link went from 2.25 to 2.39 ns (run rc-11).

The 155 MHz layouts used all seven banned cells. The breakdown is recorded for
run rel-1, and rel-12's partition held 4,218 banned instances in all.

.. list-table:: Banned instances of the 155 MHz layout, run rel-1
   :header-rows: 1

   * - cell
     - feedline
     - tracker's own
     - used for
   * - ``sg13g2_o21ai_1``
     - 2,650
     - 619
     - datapath logic and carry chains
   * - ``sg13g2_a22oi_1``
     - 2,243
     - 2,026
     - datapath logic, and at the top the selects of the frame buffer and
       the arbiter
   * - ``sg13g2_a21oi_1``
     - 896
     - 121
     - datapath logic and carry chains
   * - ``sg13g2_a221oi_1``
     - 286
     - 80
     - carry chains, through C1
   * - ``sg13g2_buf_16``, ``sg13g2_inv_16``
     - 38
     - 36
     - repair of heavy nets, and the upper reset tree until release 1.2
   * - ``sg13g2_mux4_1``
     - 4
     - 0
     - selects

After the ban the library keeps ``sg13g2_a21oi_2`` as its only AND-OR-invert
cell and has no OR-AND-invert cell left, so synthesis builds these functions
from ``sg13g2_a21oi_2``, the AND-OR cells ``sg13g2_a21o_1`` and
``sg13g2_a21o_2``, NAND and NOR cells. The reset tree (``sg13g2_buf_8``), the
SRAM read registers, the channel repeaters and the clock trees hold none of the
banned cells. The carry chains carry the cost. The ECO's rebuilt cells put a
second stage into them, which cost the partition's worst setup about 0.10 ns
beyond the capacitance in rel-12 (+0.332 to +0.133 ns) and about 0.23 ns in
rel-11 (+0.658 to +0.332 ns). Synthesis maps the chains afresh with the
6.060 ns clock in view, so those figures are taken as the upper estimate.

.. list-table:: Path groups at 6.060 ns, slow corner (ns)
   :header-rows: 1

   * - path
     - level
     - slack at 6.451 ns
     - at 6.060 ns
     - kit update, estimate
     - left, estimate
   * - reset recovery, ``rst_n`` to a read register under lane 1's sums SRAM
     - feedline
     - +0.332 (rel-12)
     - -0.059
     - -0.08
     - -0.14
   * - worst path between registers
     - feedline
     - +0.494 (rel-12)
     - +0.103
     - -0.10 to -0.36
     - -0.26 to 0.00
   * - history SRAM reads, advance 0.89 ns
     - feedline
     - over +1.2 (rel-12)
     - over +0.8
     - about -0.01
     - over +0.8
   * - frame buffer SRAM read
     - tracker
     - +0.47 (top-m)
     - +0.079
     - about -0.01
     - +0.07
   * - the top's worst path, not named in the record
     - tracker
     - +0.404 (rel-12)
     - +0.013
     - -0.016 (the ECO of rel-12)
     - 0.00
   * - channel paths, worst (``u_sequencer.seq_half`` into ``u_feedline_0``)
     - tracker
     - +1.42 (top-m)
     - +1.03
     - -0.14
     - +0.89
   * - links out of the partitions
     - tracker
     - +2.23 (top-m)
     - +1.84
     - -0.14
     - +1.70

Three of these decide the grade. By this estimate the reset recovery misses
before any repair, and repair does not touch the reset tree. The grade's
layouts met it with the released budget (see Port budgets of the grade). The frame buffer read is the SRAM's own
clock-to-output time and one wire, which no repair can shorten, and its
+0.07 ns lies under the top's setup margin of 0.1 ns. The frame buffer SRAMs
are therefore clocked ahead of their read registers (see Clock trees of the
grade). The partition's paths between registers are the grade's main risk. At
155 MHz the flow repaired every path to 6.451 - 0.2 - 0.4 = 5.851 ns of its own
estimate, and sign-off read the worst at 5.757 ns. At 165 MHz the flow repairs
to 6.060 - 0.2 - 0.1 = 5.760 ns, only 0.091 ns less, but the same logic starts
0.10 to 0.36 ns slower on the updated kit. Repair must therefore take the worst
paths that much further than it had to at 155 MHz. The records cannot tell how
far it can go, because at 155 MHz it stopped at its target. The SRAM reads and
the channel keep over 0.8 ns and do not decide the period. The record of rel-12
does not name the top's worst path. If it is the frame buffer read, the advance
covers it, and any other path of the top is one that repair can shorten.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's channel budget of 3.8 ns is the channel's wire (2.5 ns taken,
at most 2.39 ns measured under the updated kit in run rc-11), the far
register's clock-to-output time (0.5 ns) or setup time (0.2 ns), the clock
imbalance between the levels (0.15 ns) and 5% of OCV, rounded up. None of these
depends on the period, so the budget stays at 3.8 ns. At 6.060 ns it leaves the
partition 6.060 - 0.2 - 3.8 = 2.06 ns from its pin to its boundary register, or
from that register to its pin, against 2.45 ns at 155 MHz. A registered port's
path inside the partition is a wire and a port buffer, which fits in 2.06 ns.

The path behind ``rst_n`` is the reset tree, the one port path longer than a
wire and a buffer. It took 2.45 - 0.332 = 2.118 ns to its worst recovery check
in rel-12, and about 2.20 ns with the kit's capacitance, which would miss the
2.06 ns by 0.14 ns. A budget of 3.4 ns would leave the tree 2.46 ns. The
grade's own layouts built the tree faster than that estimate: with 3.8 ns the
routed recovery checks kept +0.26 ns (run g165-1) and +0.13 to +0.22 ns in
the later runs, over the flow's margin of 0.1 ns, and sign-off read no
recovery miss. The budget of ``rst_n`` therefore stays at 3.8 ns, and the top
keeps the 3.8 ns that it has for the path from its reset register to the pin
of ``u_feedline_0``. The top's timing on the partition's views and the flat
timing of both levels hold the sum.

.. list-table:: Feedline port budgets of the grade
   :header-rows: 1

   * - ports
     - 155 MHz
     - 165 MHz
     - left inside the partition at 165 MHz
   * - ``iq_``
     - 3.0 ns
     - 3.0 ns
     - 2.86 ns
   * - ``seq_``, rt_credit, rt_sent, ``rn_in_``
     - 3.8 ns
     - 3.8 ns
     - 2.06 ns
   * - rst_n
     - 3.8 ns
     - 3.8 ns
     - 2.06 ns
   * - rt_valid, rt_data, ``fb_``, ``rn_out_``
     - 3.8 ns
     - 3.8 ns
     - 2.06 ns
   * - scan_in, scan_out in func
     - 3.8 ns
     - 3.8 ns
     - 2.06 ns
   * - in shift, the channel ports and rst_n, then scan_in and scan_out
     - 3.8 ns, 12.0 ns
     - 3.8 ns, 12.0 ns
     - 36.0 ns, 27.8 ns

The IQ budget is the top's 2.6 ns, its port buffer and the wire across the
south margin (0.3 ns) and the clock imbalance (0.1 ns), none of which moves
with the period. The worst IQ path kept 1.73 ns of setup in rel-1 and keeps
about 1.34 ns at 6.060 ns. The top's own budgets are the specification's limits
(2.6 ns on IQ, retune and modulation, 3.2 ns on the packetizer, 22 ns on the
ring host port) or follow from the partition's (1.3 ns on scan in func, 8.0 ns
in shift), and they stay. At 6.060 ns the top keeps 3.26 ns behind the retune
and modulation pins and 2.66 ns behind the packetizer pins. The bounds of
6.0 ns on the resets into their synchronizers and on the ring crossing stay as
well, because they still lie within one clk period.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings of both levels (cells of drive 4 and 8, a load share of 0.04,
the moved branch roots and the SRAM clock repeaters every 250 um) were derived
with the capacitance of the kit update, which the grade has from the start, and
the period does not enter them. The ECO databases of rel-12 read 108.2 ps
(partition) and 98.5 ps (top) at the slow corner, and the grade's trees are
expected near those figures, under the 135 ps that the slew check holds.

The grade's partition then takes a leaner tree for power (section Power of
the grade). Sink clusters of up to 100 um fill more leaves to the fanout limit
of 8, and the leaves aim at 110 ps at the register clock pins in place of the
library's 83.8 ps, with the load share of 0.04 kept. On the grade's RTL the
tree has 1,115 buffers and inverters in place of 1,648 (run pw-4), and its
slew is given under The grade as built. The top keeps the 155 MHz settings.

The SRAMs of the partition keep their clock advance of 1.0 ns with a tolerance
of 0.1 ns, and the period does not change its derivation. A 256x64 SRAM drives
its read data 5.15 ns after its clock at the slow corner, 5.41 ns with the late
derate, so with the register's setup (about 0.1 ns) and the uncertainty of
0.2 ns, a read clocked with its register would keep only about 0.3 ns at
6.060 ns. The advance moves slack from the SRAM's address and data inputs to
its read, and the shorter period takes 0.391 ns from both sides alike. In
rel-12 the history reads kept over 1.2 ns at an advance of 0.89 ns, and at
6.060 ns they keep over 0.8 ns, and the split needs no change.

In run sp-1 the advances came out at 0.92 to 1.10 ns after the tree and 0.89 to
1.05 ns routed, and in rel-12 the two history SRAMs ended at 0.89 and 0.90 ns,
outside the tolerance. Two effects add up there. The tap choice keeps its best
try when no tap of the tree lies within half the tolerance of the aim, which
left some SRAMs up to 0.08 ns short on the tree's estimates, and routing then
took up to 0.04 ns more, from the advance in every case recorded. The grade's
flow changes three things:

- The taps aim at 1.02 ns, half the routing loss ahead of the advance, and
  accept 0.97 to 1.07 ns on the tree's estimates, which routing takes to
  0.93 to 1.07 ns.
- An SRAM that no tap brings into that window moves, if it is late, to the
  nearest tap that gives it an arrival 0.05 to 0.2 ns earlier, counting the
  buffers and wire behind the tap, and goes back if the wire leaves it late
  again. An SRAM that is early takes one more ``sg13g2_buf_8`` behind its tap
  at a time, up to four, until its advance lies in the window
  (SRAM_CLOCK_PADS).
- After routing, an own check reads every SRAM's advance in the route
  stage's report, on the extracted layout at the slow corner, and fails when
  one lies outside 0.9 to 1.1 ns. It runs in CI and with sign-off, and it
  refuses release 1.2's frozen partition, whose history SRAMs routed at 0.896
  and 0.885 ns.

Taps at both levels are taken only from nets of the clk tree that no clock
gate lies on, found from the clk port through buffers and inverters. A tap
behind a clock gate would clock the SRAM with the gate's enable, which the
equivalence check refused on one layout of the grade's top (run g165-1b).

The top's frame buffer SRAMs are clocked 0.3 ns ahead of their earliest read
register in the grade, with a tolerance of 0.1 ns. On the register tree their
read kept +0.05 ns at route (run g165-1), because the tree clocked each SRAM
0.43 ns after that register (4.63 against 4.21 ns at the slow corner) and
the SRAM's clock-to-output time with the late derate is 5.42 ns. After the
tree is built, each SRAM's clock pin is fed through an ``sg13g2_buf_8`` beside
the driver of the ungated tree net whose arrival brings the SRAM pin nearest
its aim, within the library's fanout limit and within 250 um of the SRAM
(SRAM_CLOCK_REACH). The aim moves by the error of each try, so the buffer
and its wire are counted, and the best of four tries stays. An SRAM still
late then moves to a tap that makes it early and takes up to four more
buffers, as in the partition. A buffer 886 um from its SRAM read 187.6 ps at
the SRAM's clock pin in one layout (run g165-6), which the reach prevents.
A leaf buffer left without a load is removed. The SRAMs' address and
data inputs kept 2.3 to 2.8 ns of setup in run g165-1 and give up the
advance, and their hold gains as much. The top reports each SRAM's advance
after the tree and after routing, and the own advance check reads the routed
report. The read registers keep their hold, because the frame buffer SRAM's
clock-to-output time at the fast corner is 1.84 ns in the kit's Liberty.

Repair margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's flow no longer keeps room for an ECO. Its 0.4 ns of setup
margin at 155 MHz held 0.1 ns for its difference from sign-off and 0.3 ns for
the kit update's ECO. In the grade the kit's capacitance and cells are in the
flow's own timing from synthesis on, and nothing follows the layout. Only the
0.1 ns stays. The top's margins never held ECO room and stay as they are.

.. list-table:: Margins of the flow's repair (ns)
   :header-rows: 1

   * - level
     - margin
     - 155 MHz
     - 165 MHz
     - covers
   * - feedline
     - setup
     - 0.4
     - 0.1
     - the flow's difference from sign-off, from 0.02 ns above to 0.07 ns
       below (run sp-1)
   * - feedline
     - hold
     - 0.1
     - 0.1
     - hold into the SRAMs, fixed at the fast corner in the flow
   * - tracker
     - setup
     - 0.1
     - 0.1
     - the flow's difference from sign-off, within 0.05 ns (run top-m)
   * - tracker
     - hold
     - 0.18
     - 0.18
     - the global-route estimate's optimism of 0.08 ns on hold into the
       frame buffer SRAMs

With these margins the frozen layouts of rel-12 signed off hold at the fast
corner at +0.087 ns (partition) and +0.054 ns (top).

Supply grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The top's static drop follows its current. Over four signed-off layouts with
the grid of releases 1.0 to 1.3 it came to 0.0035% for each mW of the block's
power.

.. list-table:: Static drop at the top and power, 10 um TopMetal2 straps every 60 um
   :header-rows: 1

   * - run
     - power
     - drop
     - drop per mW
   * - top-4
     - 272.3 mW
     - 0.954%
     - 0.00350%
   * - rel-1
     - 276.0 mW
     - 0.965%
     - 0.00350%
   * - rel-12
     - 280.2 mW
     - 0.975%
     - 0.00348%
   * - rel-12, after the ECO
     - 286.1 mW
     - 0.995%
     - 0.00348%

The grade is built on the updated kit like the ECO databases, and its power is
taken from theirs and scaled with the clock. This is a little pessimistic,
because leakage does not scale. Each partition comes to
64.7 mW x 165 / 155 = 68.9 mW and the block to 286.1 mW x 165 / 155 = 304.6 mW
(estimates). The grid of the releases would give 0.995% x 165 / 155 = 1.06%,
over the top's share of 1.0%. The partition's own drop rises from 0.12% to
0.13% of its 2.0%, and that of the south margin rows from 0.27% to 0.30%.
Neither grid changes there.

Most of the top's drop lies along the TopMetal2 straps, which are fed at both
ends of the strip and carry the partitions' current to its middle. That part
scales with the pitch and inversely with the width. Run top-3 signed off
pitches of 120 and 60 um on the same partitions, and doubling the pitch raised
the drop from 0.95% to 1.58% on VDD and from 0.97% to 1.64% on VSS. At 60 um
the straps thus hold 0.63 and 0.67 points (66% and 69%) of the drop, and about
0.3 points do not follow them. With straps of width w at a pitch of 60 um the
grade's drop is then 1.06% x (0.34 + 0.66 x 10 / w), or 1.06% x 10 / w if all
of it followed the straps. The width is bounded by the bus channel, whose
TopMetal2 pair drops via stacks onto the channel's Metal4 straps and blocks one
Metal5 track for each 0.42 um of strap, and by the pitch offset, which must
keep every strap 2 um off the frame buffer column tops at y 843.78 um and still
leave no strap above the channel pair inside the die.

.. list-table:: Strap width at a pitch of 60 um
   :header-rows: 1

   * - straps
     - drop at 165 MHz, estimate
     - Metal5 tracks blocked in the channel
     - track use at ``u_feedline_3``
     - room for the pitch offset
   * - 10 um, releases 1.0 to 1.3
     - 1.06%
     - 49
     - 66.8% (rel-12)
     - 3.8 um
   * - 12 um
     - 0.88% to 0.94%
     - 59
     - 68.8%
     - 1.8 um
   * - 13 um
     - 0.82% to 0.90%
     - 63
     - 69.7%
     - 0.8 um
   * - 14 um
     - 0.76% to 0.86%
     - 68, and a third strap in the channel
     - over 70%
     - none
   * - 14 um over the partitions, 10 um in the channel
     - 0.76% to 0.86%
     - 49
     - 66.8%
     - 15 um

Straps of 12 um stay under 1.0% but reach 0.94% by the split of run top-3,
above the aim of 0.90%. At 13 um the channel sits at the placement's limit of
70% of its free tracks, and at 14 um the pair must move so far down to clear
the column tops that a third strap lands in the channel. The straps over the
partitions can grow where the pairs stand, though, because the TopMetal2
pairs are also the block's supply pins, which the chip's grid joins at both
ends of the strip, and moving them would change the slot. The grade
therefore keeps every pair where it stands and widens each strap over the
partitions by 4 um away from its partner (TM2_STRAP_WIDEN), from the west
edge of ``u_feedline_0`` to the east edge of ``u_feedline_3``: VSS grows
downward and VDD upward, to 14 um. The straps keep their released shapes at
both ends of the strip and across the east end, where the frame buffer column
tops and the bus channel leave no room, and the channel pair keeps its 10 um.
Most of the current runs along the widened part, and the estimate for 14 um
straps applies less the east end's 432 um (0.76% to 0.86%, estimate).

TM2.bR holds with the released 5 um inside every pair, 27 um between
neighbouring pairs over the partitions, 31 um from the top pair (to
1,085.78 um) to the channel pair, and 23.86 um from the lowest pair (from
32.78 um) to the south margin pair. A chip join drawn to the released shape
at either end lies on its own strap. The added metal over the partitions
meets only TopMetal2 of the same net, and the partitions' TopMetal1 pins keep
their vias where the released straps cross them. Sign-off feeds every strap
at x 1 and 5,915 um at its released centre, as for the 155 MHz top. The own
spacing check measures TM2.bR on the grade's top as on the others.

Sign-off's frozen table compares signal pins only, so an own check
(``scripts/check_supply_pins.py``) holds the supply pins of each grade level
to those of the level's frozen database. It reads the PINS sections of both
finished DEFs and compares every pin of use POWER or GROUND: its name, net,
direction and use, and in each port its placement point, status and
orientation and every LAYER shape, in database units. Any difference fails, and
so does a UNITS or DIEAREA that differs, a DEF without a PINS section or a
supply pin, and a line of a supply pin that the check cannot read. On the
databases of run rel-14 it compares VDD and VSS with 36 shapes in the
partition and 218 at the top, all equal. It runs at both levels in CI and
with sign-off, and it refuses a copy of the grade's top in which one
full-length VSS strap of the pins lies 3 um higher (supply-pins-refuses-moved).

Area of the grade
~~~~~~~~~~~~~~~~~

The bans cost area as well. If synthesis paid what the ECO's recipes paid,
about 9.1 um² for each banned instance of the partition and 10.9 um² at the top
(rel-1's mix of cells), the 4,218 banned instances of rel-12's partition would
add about 38,300 um² and the 2,868 of the top's own logic (run rc-11) about
31,200 um². The partition starts at 60.7% with 18,600 um² of room to 62%.

The grade's first synthesis on the updated kit (run g165-1) added 20,970 um²
to the partition's logic, 2.5% of its synthesized area. Most of it is the
two-input select: without ``sg13g2_a22oi_1`` and ``sg13g2_o21ai_1`` the
enable and select logic maps to ``sg13g2_mux2_1`` (45 cells before, 1,439
after) and ``sg13g2_a21o_1`` (236 before, 1,429 after). The floorplan then
held 62.2% of the core with scan flops and spares. Synthesis with the area
goal alone gave 0.1% less, and other seeds and more tries less still. The
partition is therefore synthesized for area at one period of 6.060 ns, with
its ports at a fifth of the period and no exceptions. That drops the
constraints' port budgets from synthesis only and gives 860,125 um², 3,942 um²
less, and 61.9% (run g165-2). The layout times the full constraints from the
floorplan on, and its repair adds what the ports need after the count is
taken. The top's east end holds its rows at 74% at placement against 71%
at 155 MHz, under the placement density of 75%.

The late gradient read (run pw-3) adds eight registers and one THRESHOLD
compare shared by the lanes. The partition then synthesizes to 861,025 um²,
and the floorplan holds 61.96% of the core, under the limit of 62% by about
580 um².

The grade as built
~~~~~~~~~~~~~~~~~~

.. list-table:: The grade's layouts against the plan, sign-off and own checks of runs rel-14 and rel-15
   :header-rows: 1

   * - figure
     - plan (estimate)
     - release 1.4 (rel-14)
     - release 1.5 (rel-15)
   * - partition setup, slow corner
     - -0.26 to 0.00 ns before repair, repaired to the flow's margin
     - +0.262 ns (reset recovery into lane 1's sums read register)
     - +0.042 ns (the late gradient read into the cycle 5 control register)
   * - top setup, slow corner
     - about 0.00 ns for the top's worst path, +0.47 ns for the frame buffer
       read with its advance
     - +0.116 ns
     - +0.288 ns
   * - hold, fast corner
     - repaired in the flow to 0.1 and 0.18 ns on its estimates
     - +0.065 ns (partition), +0.064 ns (top)
     - +0.083 ns (partition), +0.087 ns (top)
   * - partition SRAM advance, routed
     - 0.93 to 1.07 ns
     - 0.935 to 1.008 ns
     - 0.955 to 1.061 ns
   * - frame buffer SRAM advance, routed
     - 0.3 ± 0.1 ns
     - 0.241 to 0.357 ns
     - 0.272 to 0.331 ns
   * - top static drop
     - 0.76% to 0.86%
     - 0.89% (VDD), 0.89% (VSS)
     - 0.58%
   * - power, typical corner
     - 68.9 mW a partition, 304.6 mW the block; 49.1 mW and 225 mW after
       the changes of Power of the grade
     - 70.0 mW, 308.4 mW
     - 45.1 mW, 209.1 mW
   * - clock slew at the slow corner
     - under 135 ps
     - 96.0 ps (partition), 93.1 ps (top)
     - 114.0 ps (partition), 90.7 ps (top)
   * - starting utilization of the partition
     - up to 63.3% at the ECO's cost of each banned cell
     - 61.9% (62.2% against the constraints' port budgets)
     - 61.96%
   * - bus channel at ``u_feedline_3``
     - 66.8% as released
     - 68.0%
     - 69.5%

In release 1.4 the drop came out above the estimate. The grade's power was
1.2% over the scaled figure, and the estimate for 14 um straps leaves out the
east end's 432 um, where the straps keep their released 10 um; neither was
separated in a run. In release 1.5 the block draws 32% less, and the drop
fell with it. The straps stay as in release 1.4, so the supply pins keep
their released shapes.

Power of the grade
~~~~~~~~~~~~~~~~~~

The chip's next variant allots the tracker 260 mW on the workload at the
typical corner at this grade: 57.5 mW for each partition and 30 mW for the
top's own logic. Sign-off computes the figure with the timer, at the typical
corner and on the routed parasitics, from the activity of the bench's workload
run. The top counts each partition with the power of the partition's own
sign-off run. ``scripts/power_groups.py`` splits a run's figure by group from
sign-off's instance table and its lists of registers and clock cells.

The timer takes an SRAM's energy per rising clock edge from the kit's Liberty
for each state of A_MEN, A_WEN and A_REN (49.6 pJ for a read, 63.4 pJ for a
write, 72.6 pJ with both enables high) and weights the states by the
probabilities of the three pins over the workload, taken as independent. An
SRAM that reads and writes in alternate cycles is thus charged 46.4 pJ a cycle
where its accesses draw 56.5 pJ one by one, since the state with both enables
high never occurs. The project therefore gives a second figure beside
sign-off's: ``make sram-energy`` counts the state of every SRAM at every
clock edge of the workload run and prices each edge with the Liberty's
energy for its state. A level's power counted access by access is sign-off's
figure with the SRAMs' clock-edge energy under the timer's rule replaced by
the counted one. The estimates below use the timer's rule, so that they can
be compared with sign-off.

.. list-table:: Power of a grade partition by group, mW, typical corner, sign-off
   :header-rows: 1

   * - group
     - rel-14
     - pw-1
     - pw-2
     - pw-3
     - pw-4
   * - sums SRAMs (two)
     - 16.62
     - 16.62
     - 16.62
     - 16.62
     - 16.62
   * - history SRAMs (two)
     - 15.54
     - 15.54
     - 5.02
     - 5.02
     - 5.02
   * - gradient SRAMs (two)
     - 4.83
     - 4.83
     - 4.83
     - 0.28
     - 0.28
   * - registers
     - 13.49
     - 13.43
     - 10.74
     - 10.11
     - 10.11
   * - clock tree: buffers, inverters, gates
     - 11.77
     - 8.90
     - 5.96
     - 6.13
     - 6.21
   * - combinational
     - 7.71
     - 7.61
     - 7.60
     - 6.84
     - 6.85
   * - total
     - 69.96
     - 66.93
     - 50.76
     - 44.99
     - 45.10

Leakage is 0.007 mW in every column. In run rel-14 the SRAMs took 53% of the
partition, the registers 19% and the clock tree 17%. The history SRAM was
written in cycle 13 of every slot, and its A_MEN was high in every cycle. The
gradient SRAM was read in every sample cycle, where outside a period end only
a tone that may issue needs its word. The read registers of the three SRAMs
(384 flops, 2.96 mW) were loaded in every cycle, the mean was carried from
cycle 4 to cycle 10 in every slot (256 flops, 0.83 mW) although only a period
end writes it, and the 196 flops of the retune queues (1.19 mW) were clocked
in every cycle. The tree had 1,619 cells from the tree builder for 3,314
sinks.

.. list-table:: The partition's SRAMs and the partition counted access by access, mW
   :header-rows: 1

   * - figure
     - rel-14 (PAUSE-fixed RTL)
     - pw-4
   * - SRAM clock-edge energy, counted (``make sram-energy``)
     - 46.16
     - 28.95
   * - the same under the timer's rule, from sign-off's activity
     - 35.24
     - 20.20
   * - partition, sign-off
     - 69.96
     - 45.10
   * - partition, counted access by access
     - 80.88
     - 53.85

Changes
^^^^^^^

The changes are listed largest first, each with the estimate made before it,
from the kit's figures and the workload's probabilities of run rel-14, and the
figure measured after it, by sign-off.

.. list-table:: Changes of the grade's partition, mW a partition
   :header-rows: 1

   * - change
     - basis of the estimate
     - estimate
     - measured
   * - history SRAM written at period ends, and otherwise only when a record
       or an issue changes its word (RTL, chapter Specification, SRAM
       accesses at 165 MHz)
     - A_WEN from 0.504 to about 0.045 (period ends 0.030, the reset sweep
       0.0075, records and issues the rest) and A_MEN from 1.0 to about 0.54,
       near the gradient SRAM's probabilities, at which it draws 2.42 mW
     - -10.7
     - -10.52 (pw-2)
   * - gradient SRAM read outside period ends only for a tone that may
       issue, late in cycle 3 (RTL, the same section)
     - A_REN from 0.496 to about 0.03 and A_MEN from 0.53 to about 0.065,
       about 2.2 mW of each lane's 2.42 mW
     - -4.4
     - -4.55 (pw-3), -5.77 in all with fewer loads of ``grad_read``
   * - clock tree of fuller clusters and a 110 ps leaf aim (layout)
     - trial trees built on run rel-14's placement and timed with placement
       estimates: 11.71 mW in the tree, 8.87 mW with the settings of run
       pw-1
     - -2.8
     - -3.03 (pw-1)
   * - read registers loaded only at the second edge after a sample cycle
       (RTL)
     - each flop's clock pin toggles half as often, about 40% of the 2.96 mW
     - -1.2
     - -1.10 (pw-2)
   * - retune queue entries clocked only when written (RTL)
     - most of the 1.19 mW, since a push comes in under 2% of the cycles
     - -1.0
     - -0.92 (pw-2)
   * - mean carried only in period ends (RTL)
     - 6% of the slots are period ends, so most of the 0.83 mW
     - -0.8
     - -0.73 (pw-2)
   * - fewer ungated clock sinks in the tree (follows from the read
       register, queue and mean changes)
     - not estimated
     - 
     - -2.94 (pw-2)

Together the estimates gave 69.96 - 20.9 = 49.1 mW a partition, 8.4 mW
(15%) under the goal, and 4 x 49.1 + 28.6 = 225 mW for the block, where
28.6 mW is the top's own logic in run rel-14 (its registers 14.1 mW, its
clock tree 7.5 mW, the frame buffer's SRAMs 5.0 mW, combinational 2.0 mW).
Counted access by access, the partition was 80.9 mW in run rel-14, and the
two SRAM changes take 17.2 mW from it by the same count (history 9.6 mW,
gradient 7.6 mW). Run pw-4 measured 45.10 mW a partition by sign-off and
53.85 mW counted access by access, both within the 57.5 mW goal.

The partition's tree keeps the load share of 0.04 of the 155 MHz layout.
Runs pw-1 to pw-3 took 0.06 with the other tree settings. In runs pw-2 and
pw-3 routing moved the SRAM clock advances by up to 0.15 ns from the tree's
estimates, and one SRAM routed at 1.131 ns (pw-2) and one at 0.730 ns (pw-3,
where no tap gave it its aim even on the estimates, 0.682 ns after the
tree), outside 1.0 ± 0.1 ns. With 0.04 they routed at 0.955 to 1.061 ns in
run pw-4, for 0.1 mW more in the tree. Why the share of 0.06 moved them
further was not separated.

The late gradient read's path from the SRAM's A_DOUT (5.35 ns after its
clock at the slow corner) through the issue permission into the carried
control of cycle 5 is the partition's worst setup path, at +0.042 ns in run
pw-4. A register on the ungated clock in place of the cycle 5 register was
tried and came out at -0.049 ns, because its logic had to leave the SRAM's
channel, and at 62.0% it took the starting utilization over its limit. The
grade's partition therefore has no setup margin on that path for a later
change.

Tried and not kept:

- Power recovery by the timing repair after global routing, which sizes down
  cells with spare slack. It gave nothing back on the grade's partition: every
  step was taken back (run pw-1).
- A larger skew bound for the tree builder (0.3 ns). The tree came out the
  same (run pw-1).
- Trees of inverters alone, which the builder could not close to its root,
  and trees without the drive-8 buffer, which took 1,435 cells (run pw-1).
- The load share of 0.06 (above).

Not taken:

- The sums SRAM's accesses, which every sample needs. A write in a slot
  whose sample does not count (blanked or not valid) rewrites the same word,
  but such slots are under 1% of the workload.
- The top's own logic, which stays within its 30 mW.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the spare pool of the 155 MHz layout, 21 clusters in the
partition and 13 at the top. The pitch of 200 um was derived from 1.25 ns of
setup at 96% of the partition's register inputs, which the period and the
kit's capacitance bring to about 0.75 ns at 165 MHz. A fix of two stages then
reaches about 180 um with a drive-2 spare and about 100 um through the XOR,
so a metal-only fix of the grade may find its nearest cluster out of reach.
A pitch of 100 um would add about 13,000 um² of spares, over the 62% start.

Settings of the grade
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Settings that differ from the 155 MHz layout
   :header-rows: 1

   * - setting
     - level
     - 155 MHz
     - 165 MHz
   * - sources, SDC_FILE
     - both
     - ``rtl/``, ``constraints/LEVEL_func.sdc``
     - the patched copy with the grade's own patch (``build/grade_src``), ``constraints/LEVEL_165_func.sdc``
   * - technology LEF, extraction rules, KIT_CAP_SCALE, banned cells
     - both
     - the kit as first released, 1.0
     - the updated kit, 1.12, the seven banned cells in LAYOUT_DONT_USE
   * - SYNTH_GOAL, SYNTH_PERIOD
     - feedline
     - balanced, the constraints
     - area, 6.060 ns
   * - SETUP_SLACK_MARGIN
     - feedline
     - 0.4
     - 0.1
   * - SRAM_CLOCK_AIM, SRAM_CLOCK_PADS
     - feedline
     - 1.0 ns, none
     - 1.02 ns, up to four
   * - CTS_CLUSTER_DIAMETER, CTS_LEAF_SLEW
     - feedline
     - 60 um, the library's aim (83.8 ps)
     - 100 um, 110 ps
   * - SRAM_CLOCK_ADVANCE (frame buffer)
     - tracker
     - 0, on the register tree
     - 0.3 ns ahead of the earliest read register, tolerance 0.1 ns, taps
       within 250 um, up to four more buffers
   * - TM2_STRAP_WIDEN
     - tracker
     - 0
     - 4.0 um, over the partitions
   * - PARTITION_DIR
     - tracker
     - ``build/feedline/views``
     - ``build/feedline_165/views``

Every other setting stays: the partition's SRAM_CLOCK_ADVANCE (1.0) and
SRAM_CLOCK_TOLERANCE (0.1), HOLD_SLACK_MARGIN (0.1 and 0.18), the top's
SETUP_SLACK_MARGIN (0.1), TM2_STRAP_WIDTH (10.0), TM2_STRAP_SPACING (5.0),
TM2_STRAP_PITCH (60.0), the top's tree settings, the partition's grid and every
port budget. The grade's settings are stated once, in ``flow/grade_165.mk``
and ``flow/LEVEL/grade_165.mk``, which make reads after the level's own
settings when GRADE is 165. Every stage runs with an empty environment but
for its named settings and the paths of its inputs, so a setting that a stage
reads without naming it stops the stage (own check
stage-environment-refuses-unnamed).
