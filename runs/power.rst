Runs pw: power of the 165 MHz grade
====================================

The runs pw-1 to pw-4 took the grade's partition from 69.96 mW on the
workload (run rel-14) to within its goal of 57.5 mW at the typical corner.
Each built ``feedline_165`` from synthesis to GDS as ``make GRADE=165
LEVEL=feedline`` does, in a development build folder, and was judged by
sign-off's power group, whose instance table ``scripts/power_groups.py``
splits by group. The plan and its estimates are in the chapter Physical
design, Power of the grade, and the reviews of the changes are W1 to W9 in
the chapter Design review.

pw-0: where the power went
--------------------------

No run. ``scripts/power_groups.py`` read run rel-14's sign-off folders of
both grade levels::

   registers                                  3356   13.49   19.3%
   SRAM g_lane[0].g_active.u_lane.u_sums_ram     1    8.31   11.9%
   SRAM g_lane[1].g_active.u_lane.u_sums_ram     1    8.31   11.9%
   SRAM g_lane[1].g_active.u_lane.u_hist_ram     1    7.77   11.1%
   SRAM g_lane[0].g_active.u_lane.u_hist_ram     1    7.77   11.1%
   combinational                             60280    7.71   11.0%
   clock tree, buf_8                           308    4.71    6.7%
   clock tree, buf_4                           463    4.31    6.2%
   SRAM g_lane[1].g_active.u_lane.u_grad_ram     1    2.42    3.5%
   SRAM g_lane[0].g_active.u_lane.u_grad_ram     1    2.42    3.5%
   clock tree, inv_4                           782    1.75    2.5%
   clock tree, inv_8                            95    0.65    0.9%
   clock tree, slgcp_1                          65    0.36    0.5%

The top's 308.41 mW were the four partitions at 69.96 mW each and 28.57 mW
of its own: registers 14.08, clock tree 7.53, the frame buffer's SRAMs 4.98
and combinational logic 2.00 mW. The SRAMs' pin probabilities in sign-off's
activity showed the history and sums SRAMs enabled in every cycle, written in
half of them, and the gradient SRAM read in every sample cycle.

pw-1: the partition's clock tree
--------------------------------

Trees were built on run rel-14's placement with other settings and timed
with placement estimates and run rel-14's activity (typical corner). The
tree drew 11.71 mW there.

=========================================================  =======  ========
settings                                                   cells    tree mW
=========================================================  =======  ========
released: clusters 60 um, load share 0.04                   1,619    11.71
clusters 100 um                                              1,250    10.42
skew bound 0.3 ns                                            1,619    11.71
load share 0.06                                              1,416    10.35
clusters 100 um, load share 0.06                             1,196     9.68
clusters 140 um, load share 0.06                             1,187    10.47
as above with 100 um, no drive-8 buffer                      1,435    10.03
as above, inverters only                                     none     the tree did not reach its root
clusters 100 um, load share 0.06, inverters and drive-8      1,077    10.96
clusters 100 um, load share 0.06, leaf aim 110 ps            1,085     8.87
=========================================================  =======  ========

The last routed at +0.226 ns and +0.066 ns in the flow, with a worst slew of
123.9 ps at the slow corner (own check, an upper inverter of the ungated
tree; 102.7 ps at register pins), and sign-off's power read 66.93 mW
(-3.03 mW; tree 8.90 mW). Power recovery by ``repair_timing`` after global
routing took every step back and changed nothing.

pw-2: history writes, read registers, mean and queue
----------------------------------------------------

The RTL patch ``eco/power_rtl.patch`` wrote the history SRAM only at period
ends and when a record or an issue changes its word, loaded the read
registers only after a read, carried the mean only in period ends and
clocked each retune queue entry only when written. With the tree of pw-1 the
partition routed at +0.261 ns, and sign-off passed but for its frozen table
(no frozen DEF in that folder) and the record of figures, at 50.76 mW::

   SRAM g_lane[0].g_active.u_lane.u_hist_ram     1    2.51    4.9%
   registers                                  3359   10.74   21.2%
   clock tree, all                            1119    5.96

The top around it read 231.34 mW. The history SRAMs lost 10.52 mW, the
registers 2.75 mW (read registers 1.10, queues 0.92, mean 0.73) and the tree
2.94 mW more, from fewer ungated sinks. An SRAM advance routed at 1.131 ns
(lane 0's sums SRAM), outside 1.0 ± 0.1 ns, which the own check would have
refused; it was found later, from the route stage's report.

The first review (W1) counted the SRAMs' states at every edge of the
workload and found that sign-off's rule, which takes A_MEN, A_WEN and A_REN
as independent, charged them 11.9 mW less than their accesses draw: the
partition was about 62.6 mW counted access by access.

pw-3: the late gradient read
----------------------------

The gradient SRAM was read outside period ends only for a tone that may
issue, in cycle 3. Its reads fell from 0.496 to 0.032 a cycle. Sign-off's
power read 44.99 mW (gradient SRAMs 0.28 mW), setup +0.008 ns and hold
+0.081 ns, at a starting utilization of 61.96%. The worst path ran from the
gradient SRAM's A_DOUT at 6.45 ns (its clock at 1.10 ns) into the cycle 5
control register, whose gated clock arrived at 1.59 ns. Lane 0's gradient
SRAM routed at an advance of 0.730 ns (0.682 ns after the tree): no tap of
the shallower tree gave it its aim.

pw-4: the tree's load share back at 0.04
----------------------------------------

Two trials on pw-3's RTL:

===========================================  ===============  ========  =======
trial                                        advances routed  setup     mW
===========================================  ===============  ========  =======
load share 0.04                              0.955 to 1.061   +0.042    44.33
as above, SRAM clock repeaters every 500 um  0.967 to 1.065   +0.003    44.20
===========================================  ===============  ========  =======

The power column is the project's own estimate with placement parasitics
and run pw-3's activity, not sign-off's. A register on the ungated clock for the late read's permission, with the
second trial, came out at -0.049 ns and 62.0% starting utilization, because
its logic had to leave the SRAM's channel; it was dropped. The grade keeps
the first trial. Its whole sign-off run passed (SIGNOFF PASS, 30 passed,
record written)::

   SIGNOFF PASS feedline_165: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=45.099 period_ns=6.06 setup_slack_ns=0.042185 hold_slack_ns=0.082665

==================  ==========  ==========
figure              rel-14      pw-4
==================  ==========  ==========
power, sign-off     69.96 mW    45.10 mW
power, per access   80.88 mW    53.85 mW
setup, slow         +0.262 ns   +0.042 ns
hold, fast          +0.065 ns   +0.083 ns
static drop         0.13%       0.10%
cells synthesized   16,073      16,212
==================  ==========  ==========

The per-access figure replaces the timer's 20.20 mW for the SRAMs' clock
edges (from sign-off's activity) by the 28.95 mW that ``make sram-energy``
counts on the workload run.

In run rel-15 the grade's databases equal pw-4's, and the top reads
209.13 mW: the four partitions at 45.10 mW each and 28.73 mW of its own
(registers 14.09, clock tree 7.68, the frame buffer's SRAMs 4.98,
combinational 1.99 mW). Counted access by access, the frame buffer's SRAMs
draw 9.35 mW where the timer's rule gives them 4.91 mW for their clock
edges, so the top's own logic is 33.17 mW and the block 248.6 mW that way.

Not checked in these runs: the top's sign-off of pw-3, and a run of the port
trace check on pw-2's RTL (the first review compared traces by hand there).
