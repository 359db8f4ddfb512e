Runs g165: the 165 MHz grade
============================

The runs g165-1 to g165-5 are the development builds of the 165 MHz grade,
``feedline_165`` and ``tracker_165``, each at 8 threads in the branch's own
build folder. Each built the level from the patched sources on the updated
kit, as ``make GRADE=165 LEVEL=...`` does, and was judged at placement, after
routing and, where named, by sign-off. The plan is the chapter Physical
design, 165 MHz grade, and the review of the plan is G1 to G6 in the
chapter Design review. The plan's estimates were written beside run g165-1
and did not use its figures.

g165-1: first layout
--------------------

Synthesis on the updated kit gave the partition 16,493 cells and
864,067 um², against 15,865 cells and 843,097 um² at 155 MHz. The banned
cells went to larger covers::

   sg13g2_a22oi_1   1,907 ->     0     sg13g2_mux2_1     45 -> 1,439
   sg13g2_o21ai_1   1,455 ->     0     sg13g2_a21o_1    236 -> 1,429
   sg13g2_a21oi_1     779 ->     0     sg13g2_nand2_1 1,142 -> 2,028

The floorplan check failed at ``FAIL partition starting utilization 62.2%,
at most 62.0%``. The partition routed at +0.259 ns setup and +0.073 ns hold
in the flow, and sign-off's timing read +0.282 and +0.065 ns. Its frozen
table against release 1.2's partition DEF kept ports, pins, pin order and
outline. Its whole sign-off run failed LVS, because the GDS merge read the
updated technology LEF by a path relative to the project, which KLayout
takes from the DEF's folder::

   fail gds/wires: 367573 shapes of the database are missing from the GDS

The merge now reads every LEF and GDS by absolute path, and the 155 MHz
top's GDS keeps its recorded digest with it.

The top routed at +0.053 ns. Its worst path was the frame buffer read, from
the clock pin of ``u_frame_buffer.g_feedline[2]``'s SRAM at 4.632 ns through
5.421 ns of clock-to-output time into ``capture_b[31]``, whose clock arrives at
4.206 ns. The SRAMs' inputs kept 2.33 to 2.78 ns of setup. The bus channel
held 68.0% of its free tracks at ``u_feedline_3``.

g165-1b: frame buffer SRAM clocks
---------------------------------

The top took each frame buffer SRAM's clock from a tree net 0.3 ns ahead of
its earliest read register, through an ``sg13g2_buf_8``. The read went to
+0.209 ns at route, with the SRAMs clocked at 4.43 to 4.51 ns. Two own checks
refused the layout. Equivalence found SRAM 0 clocked from a branch behind the
clock gate ``u_frame_buffer.u_gate_a``, since the taps left out only nets
driven by a gate itself, and the clock slew check found four leaf buffers
that drove nothing once their SRAMs had left them. The aim also left out the
buffer and its wire, so the advance was about 0.1 ns. Taps now come from
the ungated tree only, found from the clk port through buffers and
inverters, the aim moves by each try's error at the SRAM pin, and a leaf
buffer left without load is removed (review G5).

g165-2: partition synthesized for area
--------------------------------------

Synthesis with the area goal alone gave 863,108 um², other seeds 862,705 to
863,696 um², and a relaxed period of 7.0 ns 859,720 um². Synthesis for area at
one period of 6.060 ns, with the ports at a fifth of it and no exceptions,
gave 860,125 um² and ``pass partition starting utilization 61.9%``. The layout
times the full constraints. The partition routed at +0.131 ns (reset recovery
of ``g_lane[0].g_active.u_lane.sums_read[13]``) and +0.080 ns hold. Lane 1's
gradient SRAM routed at an advance of 0.896 ns, outside 1.0 ± 0.1 ns.

g165-3: SRAM clock aim
----------------------

The taps aimed at 1.02 ns, and an SRAM outside half the tolerance could move
to an earlier tap and take buffers. The first form of that step chose the
earlier tap by the tap's own arrival and left out the buffers behind it,
which put two SRAMs at 0.719 and 0.395 ns after the tree (review G2). With the
arrival counted at the SRAM pin, the routed advances were 0.908 to 1.026 ns
and the new own check passed. The partition routed at +0.258 and +0.070 ns.
Its whole sign-off passed every check but the record, with setup +0.304 ns,
hold +0.063 ns and 69.8 mW on the workload.

The top with 14 um TopMetal2 pairs over the partitions and the channel pair
at 10 um stopped in placement at the bus channel's limit::

   tracks: u_feedline_3 east edge at x 5483.52, 233 nets (19 at partition pins) on 331 free Metal3 and Metal5 tracks (59 blocked), 70.4%

Straps of 12 um gave the same 233 nets, and a placement density of 0.80
gave 240. The nets over the cut were 190 channel repeater nets (203 at
155 MHz), 21 of repair's length buffers (6), 11 of its timing buffers (5) and
8 of its slew buffers (5), placed in the channel west of the east end. Both
strap widths also widened the straps across the east end, whose via stacks
from the Metal4 straps take Metal5 there, and the run did not separate that
from the harder repair of the grade. Review G1 then showed that moving the
VSS straps moves the block's supply pins. The pairs now keep their released
shapes, and each strap grows by 4 um away from its partner only over the
partitions. With that grid the next build held 225 nets (68.0%).

g165-4: routed partition and top
--------------------------------

The partition routed at +0.221 and +0.070 ns with its SRAMs at 0.935 to 1.008
ns, and the top at +0.220 and +0.067 ns with the frame buffer SRAMs at 0.255
to 0.362 ns ahead of their earliest read registers. The top's worst setup path
moved to the enable of ``u_frame_buffer.u_gate_a``. The partition's whole
sign-off failed one antenna check that the router's own check had passed::

   fail nets: 1 nets break an antenna rule: net3742 on Metal3 at g_lane[1].g_active.u_lane.u_grad_ram.u_macro/A_ADDR[2] (ratio 218.55, at most 200.00)

The router's check read 194.93 on the same wire. Sign-off adds the Metal2
ratio to that of Metal3 where the router's check does not. The route stage of
the grade now repairs the routed wires of both levels to 20% under the rule
and routes them again.

g165-5: routed antenna repair
-----------------------------

With the routed wires repaired to 20% under the rule, the partition's route
stage found 113, then 60, then 0 violations at that margin and inserted its
diodes, and the router's own check found none. The partition's whole sign-off
passed every check but the record, which has no row for a new configuration
before a run with ``--record``::

   figures: ... power_mw=69.956 period_ns=6.06 setup_slack_ns=0.26245 hold_slack_ns=0.065445 ...
   SIGNOFF FAIL feedline_165 (not signed off): 29 passed; failed: record

Its own checks passed: starting utilization 61.9%, clock slew 96.0 ps at the
slow corner, SRAM advances 0.935 to 1.008 ns, spares, pin order, scan shift
through 80 chains, the four-state reset, no banned cell and equivalence with
the patched sources.

g165-6: top
-----------

A top built on g165-5's views left one frame buffer SRAM clocked through a
buffer 886 um away, and the own slew check read
``187.6 ps at u_frame_buffer.g_feedline\[0\].u_sram.u_macro/A_CLK``. The
taps now stand within 250 um of their SRAM. One SRAM then came out 0.189 ns
ahead, outside 0.3 ± 0.1 ns, because no tap within reach lay in its window.
A late SRAM now moves to a tap that makes it early, counting its buffer and
wire, and takes buffers until it lies within. The top then routed at
+0.144 ns and +0.068 ns, with its frame buffer SRAMs at 0.241 to 0.357 ns
ahead of their earliest read registers, and its whole sign-off passed every
check but two, the record and the levels check, which reads the partition's
failed record::

   figures: ... power_mw=308.41 period_ns=6.06 setup_slack_ns=0.11643 hold_slack_ns=0.063782 ...
   SIGNOFF FAIL tracker_165 (not signed off): 30 passed; failed: levels, record

The static drop read 0.89% on VDD and on VSS against the top's 1.0%, within
the chapter's aim of 0.90%. The own checks passed: clock slew 93.1 ps,
TopMetal2 spacing, the bus channel at 68.0% at ``u_feedline_3``, flat timing
of the four partition copies with the top (func slow setup +0.199 ns, fast
hold +0.056 ns), scan shift, the four-state reset, no banned cell in the top
or its four partition copies, and equivalence.

.. list-table:: The grade's runs, flow after routing unless sign-off is named
   :header-rows: 1

   * - run
     - partition setup, hold
     - top setup, hold
     - what it decided
   * - g165-1
     - +0.259, +0.073; sign-off +0.282, +0.065
     - +0.053, +0.097
     - 62.2% start; the frame buffer read; the GDS merge's paths
   * - g165-1b
     - as g165-1
     - +0.209
     - frame buffer SRAM clocks; taps on the ungated tree
   * - g165-2
     - +0.131, +0.080
     - not built
     - area synthesis at the grade's period, 61.9%
   * - g165-3
     - +0.258, +0.070; sign-off +0.304, +0.063
     - stopped at placement, 70.4% of the channel
     - SRAM aim; the grid over the partitions only (G1)
   * - g165-4
     - +0.221, +0.070
     - +0.220, +0.067
     - repair of the routed antennas
   * - g165-5
     - +0.221, +0.070; sign-off +0.262, +0.065
     - +0.198, +0.069
     - the partition of record
   * - g165-6
     - as g165-5
     - +0.144, +0.068; sign-off +0.116, +0.064
     - the top of record: taps within reach, pads
