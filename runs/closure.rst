Closure on the strip floorplan
==============================

The partition with the shared projector, the smaller normalizer and the
strip floorplan starts at 61.3% utilization of the synthesized netlist
(65.3% with the scan flops that the floorplan holds). Its first layout met setup by
0.122 ns and missed hold by 0.089 ns in the flow's own report, and failed
sign-off in setup and hold. The top built on it had missed setup in an
earlier trial. Both levels now pass sign-off's slack and electrical checks.

Channel cells
-------------

The failing setup path ran from a history read register under lane 0's
history SRAM to the projector's ``delta_q``. Its select gate stood in the
register band under lane 0's sums SRAM, one channel higher, so the wire from
the read register left its channel at the east mouth and came back west
(1,018 um of route for 323 um between the cells), driven by a buffer of
size 1::

   0.5252    2.5636 v g_lane[0].g_active.u_lane.hist_read[26]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.0139    3.5775 v rebuffer546/X (sg13g2_buf_1)
   1.9174    5.4949 ^ _22051_/Y (sg13g2_a22oi_1)
  -0.0766   slack (VIOLATED)

The soft blockage under each SRAM stopped at the 15 um register band. The
free rows of the band drew 92 registers and 548 gates of the lanes and the
shared datapath into the SRAM column, against 30 registers before the
projector was shared. The blockage now reaches the SRAM's lower edge. The
read registers are fixed before it applies, so they stay.

Hold at the west scan inputs
----------------------------

``scan_in[59]`` enters at the west edge in the channel under lane 0's sums
SRAM, and its first flop, ``mean_10[20]``, stands in the band under lane 1's
grad SRAM. The estimates lead the port buffer's net round the SRAM, which
priced it at 0.34 ns of wire, while the router took it straight across on
Metal5 (428 um, 5 ps). Hold repair runs on the estimates, so it saw 0.56 ns
(slow) and 0.33 ns (fast) of slack on a path that sign-off read at -0.10
and -0.05. Neither the path's setup (2.7 ns to spare) nor a dont-touch held
the repair back. With the channel change the chain starts on a different
flop, and the worst hold at sign-off is +0.081 ns. A port net that crosses
an SRAM can still be mispriced in the same way.

Clock tree depth
----------------

The tree builder balances every branch against the latest branch behind a
clock gate. The gated groups of the lanes, whose registers lie in the SRAM
bands and at both ends of the strip, gave subtrees up to 1.0 ns deep behind
their gates (``g_lane[1].u_gate_slot10``: 58 registers over 921 x 715 um).
The other branches were padded to match by chains of size-1 buffers. The
read registers under lane 1's history SRAM, for example, sit behind six
of these buffers. The path depth rose from 8 to 10 levels to 11 to 14, and
the SRAM clock taps come only after the tree, so they do not deepen it. The
clock pin, the clustering and the SRAM clock advance were unchanged. Lane
registers still lie on both sides of the middle band (lane 0 in the north
east, lane 1 in the south east), and the gated groups with them, so the
channel change left the tree at 1.86 to 2.00 ns. The top balances its own
registers against the partitions' internal latency, and its tree is 1.24
to 3.82 ns deep. That depth costs the top's channel paths the derate on the
unshared part of both trees, and it remains the main risk for the kit
update.

Corner wire capacitance
-----------------------

The flow timed its slow corner with the platform's nominal wire values,
while sign-off extracts it with 12% more capacitance. The partition's
estimates are now scaled per corner (slow 1.12, fast 0.88, the views'
factors), so its repairs see the wires that sign-off times. At the top the
scaled estimates made the placement's repairs fill the bus channel to 71%
of its tracks at ``u_feedline_3`` (limit 70%), so the top keeps nominal
estimates and its setup margin of 0.55 ns.

Results
-------

Sign-off ``--only slack,electrical``, worst slack in ns. The shift mode's
hold equals func's at every corner, and its setup is over 1.5 ns.

============================  ================  ================  ===========  ================
Check                         Partition before  Partition after   Top before   Top after
============================  ================  ================  ===========  ================
setup func slow               -0.077            +0.313            (not run)    +0.145
setup func typ                +0.958            +1.102                         +1.512
setup func fast               +1.374            +1.526                         +2.047
hold slow                     -0.102            +0.297                         +0.209
hold typ                      -0.068            +0.165                         +0.096
hold fast                     -0.053            +0.081                         +0.023
flow setup, hold              +0.122, -0.089    +0.449, +0.088                 +0.426, +0.050
tree latency                  1.74-1.87         1.86-2.00                      1.24-3.82
router violations             0                 0                              0
============================  ================  ================  ===========  ================

The top's worst setup path runs from ``u_feedline_1/rt_data[1]`` to
``u_retune_arbiter.beat_data[1][1]``, over six size-1 slew buffers along
the bus channel. A top run with the partition halfway through these
changes (channel blockage, nominal estimates, partition latency 2.0 to
2.1 ns) missed there by 0.229 ns and broke the fanout limit on
``ring_clk`` (12 of 8). The final run meets both.

Open points
-----------

- Partition setup is +0.313 ns at the slow corner. The kit update's ECO
  typically costs 0.3 to 0.4 ns, so the partition has little or no margin
  left for it, and the top's +0.145 ns has none.
- The partition's clock tree is still about 0.5 ns deeper than in the last
  signed-off partition. Gated groups that span the strip cause it, and
  they are not fixed here.
- The SRAM clock advances came out at 0.74 to 1.39 ns against 1.0 +/- 0.1
  (lane 0's grad SRAM 1.39, its sums SRAM 0.76).
- Only slack and electrical were run. The ECO runs and the rest of
  sign-off were not run.

Clock tree and port skew
------------------------

Sign-off then failed the port-skew check at the slow corner::

   fail port_skew/func/slow_1p08V_125C/clk: 0.60193 ns (at most 0.5),
   g_lane[0].g_active.u_lane.hist_read[6]$_DFF_PN0_/CLK at 2.52, mean 1.918;
   48 of 4016 port registers over

The 48 registers were the read registers of lane 0's history and sums
SRAMs. The history SRAM's clock buffer stood beside the SRAM, so the wire
to it (0.17 pF) hung on the tree net ``clknet_2_0_0_clk``, whose size-2
driver also fed the tree above these read registers. Its slew rose to
0.54 ns and held the registers 0.6 ns behind the rest of the tree. Each
SRAM clock buffer now stands beside the driver of its tap and drives the
wire itself, and it is a size-8 buffer (``SRAM_CLOCK_BUFFER``), so the
tree sees one pin.

The spread of the gated groups came from the rough placement. Only the
middle band and the north band had regions, and lane 0's queue was drawn
north of the middle band while lane 1's went south, so that gated groups
such as ``g_lane[1].u_gate_slot1`` (79 registers from y 291 to 1,017 um)
spanned the strip. Each lane now has a region for the rough placement,
lane 0 south of the middle band and lane 1 north of it, sized by the
lanes' areas. The cells of no region (25,516 um2) take a gap on either
side of the middle band, which moved down by 42 um. All lane registers
now lie on their own side. The gated subtrees are still 0.42 to 0.70 ns
deep behind their gates, because the gate and three levels of size-4
buffers remain even for a compact group (``g_lane[0].u_gate_end2``: 64
registers in 120 x 147 um, 0.69 ns), and the tree builder hangs every
gate about seven levels below the root. The tree therefore became only
0.05 to 0.1 ns shallower.

The top's ``ring_clk`` tree came out with 12 leaf buffers on the port
(fanout limit 8). The top's clock step now splits the loads of a clock
port over the limit by height behind two buffers.

============================  ===============  ===============
Figure                        Before           After
============================  ===============  ===============
partition tree (flow)         1.86-2.00        1.81-1.91
partition registers max       2.53             2.02
partition port skew, slow     0.602 (fail)     0.115
partition clock skew          0.728            0.208
partition mean arrival        1.918            1.837
partition setup / hold        +0.313 / +0.081  +0.666 / +0.070
top tree (flow)               1.24-3.82        1.25-3.19
top setup / hold              +0.145 / +0.023  -0.078 / +0.068
partition ECO setup / hold    +0.282 / +0.085  +0.014 / +0.062
top ECO setup / hold          +0.312 / +0.113  +0.441 / +0.119
partition ECO port skew                        0.202
router violations             0                0
============================  ===============  ===============

Slack is sign-off's worst over modes and corners (setup at the slow
corner, hold at the fast one), in ns.

The top now misses setup by 0.078 ns at the slow corner, on
``u_feedline_1/fb_shift[2]`` to the frame buffer's ``update_shift[2]``
along the bus channel, over size-1 slew and length buffers (0.9 to 1.0 ns
each). The flow's own report read +0.398 ns there. The top after the ECO
passes, and the partition's ECO keeps only 0.014 ns of setup.

Corner estimates at the top
---------------------------

The top's repairs after the clock tree ran on nominal wire values, and the
size-1 and size-2 repeaters that they left on the channel links were read
by sign-off, with 12% more capacitance at the slow corner, up to 0.48 ns
later than by the flow. From the clock tree on, the top's estimates are now
scaled to sign-off's corners as the partition's are (``CORNER_RC_STAGES``,
commit 0496472). Placement keeps nominal values, because scaled estimates
there let the repairs fill the bus channel past its 70% of tracks at
``u_feedline_3``. The change was taken into run rel-1 without a run of its
own, so the figures after it are rel-1's.

============================  ===============  ===============
Figure                        Before           After (rel-1)
============================  ===============  ===============
top setup, slow               -0.078           +0.036
top hold, fast                +0.068           +0.060
worst setup path              ``fb_shift[2]``  ``rt_data[2]``
top ECO setup / hold          +0.441 / +0.119  +0.385 / +0.114
============================  ===============  ===============

The worst path is now ``u_feedline_1/rt_data[2]`` to
``u_retune_arbiter.beat_data[1][2]``, at +0.036 ns in sign-off and
+0.451 ns in the flow's own report. The setup margin of 0.55 ns covered
that difference in rel-1. Its cause, the flow's nominal extraction with a
tenth of the kit's via resistance, is traced in the record Correlation of the
top with sign-off, whose corrections replace the margin.
