Correlation of the top with sign-off
====================================

In run rel-1 the top's flow read +0.451 ns of setup after routing and
sign-off +0.036 ns at the slow corner, on the link from
``u_feedline_1/rt_data[2]`` to ``u_retune_arbiter.beat_data[1][2]``. The
setup margin of 0.55 ns covered the difference without a known cause. The
cause is now traced, and the top was built again as run top-m on rel-1's
partition, with its views taken from the release build. The synthesized top
came out identical to rel-1's.

Cause
-----

The flow extracted the routed top at nominal capacitance, with the
platform's wire values. Sign-off extracts with the same rules and scales
every capacitance by 1.12 for its slow corner (its SPEF carries
``*C_UNIT 1.12 PF``). It also takes the kit's cut resistance (Via1 to Via4
20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), while the flow's extraction took
2 ohm per cut from the platform's layer settings. Over the whole top the
flow's SPEF held 3.5 times less resistance than sign-off's, with the same
wire resistance (0.44 ohm/µm on Metal2 to Metal5).

Neither the timer nor the abstract is a cause. The flow's timer with
sign-off's SPEF and views gives +0.0356 ns on rel-1's worst path, against
sign-off's +0.0355 ns, and both read the same constraints and derates.
rel-1's flat timing gave +0.080 ns against +0.081 ns with the partition's
views.

.. list-table:: rel-1's worst path, one correction at a time
   :header-rows: 1

   * - timing of rel-1's routed top
     - slack (ns)
     - change (ns)
   * - flow's extraction, nominal capacitance, 2 ohm cuts
     - +0.454
     -
   * - capacitance x 1.12, as sign-off
     - +0.081
     - -0.373
   * - and the kit's cut resistance
     - +0.069
     - -0.012
   * - sign-off's SPEF
     - +0.036
     - -0.033

The capacitance costs 0.37 ns on this path through slews rather than wire
delay. The partition pin drove 141 fF at 0.89 ns of slew, followed by six
repair buffers of size 1 and 2. The data cells grew by 0.33 ns and the
partition's arc by 0.07 ns, while the wire delay grew by 0.01 ns. The cut
resistance moved the launch clock by +0.10 ns and the capture clock by
+0.12 ns, which cancel on this path, but it cost 0.15 ns on P2 (listed below), whose launch
runs through the whole top tree. The remaining 0.03 to 0.05 ns, of either
sign, is the difference between the two extraction engines, mostly on the
clock nets.

The estimates of the earlier stages were further off. On rel-1's routed
netlist the placement estimate read P1 at +0.86 ns and the global-route
estimate at +1.94 ns, because the platform gives Metal5 0.086 fF/µm and the
channel is routed on Metal3 and Metal5. A least-squares fit of sign-off's
slow SPEF against the routed length per layer, over the 1,797 top nets
longer than 150 µm, gives:

.. list-table:: Wire values at the slow corner
   :header-rows: 1

   * - layer
     - fitted (fF/µm)
     - platform (fF/µm)
     - fitted (ohm/µm)
     - platform (ohm/µm)
   * - Metal2
     - 0.207
     - 0.189
     - 0.44
     - 2.5
   * - Metal3
     - 0.218
     - 0.205
     - 0.44
     - 1.5
   * - Metal4
     - 0.207
     - 0.186
     - 0.44
     - 0.63
   * - Metal5
     - 0.228
     - 0.096
     - 0.44
     - 0.68
   * - TopMetal1
     - 0.165
     -
     -
     -

The fit gives 20.1 ohm per cut. Platform capacitances are scaled to the slow
corner for the comparison.

Changes
-------

- The top's wire values are the fitted ones divided by 1.12, with the kit's
  cut resistance. Estimates use 1.0 ohm/µm and 0.23 fF/µm for signal wires
  and 0.5 ohm/µm and 0.125 fF/µm for clock wires.
- The routed top is extracted once, and the SPEF's capacitance unit is
  scaled per corner as sign-off does, so that the timer reads one file per
  corner.
- Every partition output except scan gets an ``sg13g2_buf_8`` beside its
  pin and one every 600 µm along the bus channel towards its loads, placed by
  script after scan stitching and before the timing-driven placement. Links
  into the partitions get chains from the east end westwards, and a
  broadcast shares one chain. Nets with more than eight top loads (the
  reset) are left to repair. The repeaters are fixed, so that the placer
  draws the link registers to the last one, and repair keeps them and the
  nets into them. The net from the last repeater to the register stays free.
- The setup margin of repair falls from 0.55 to 0.1 ns and the hold margin
  rises from 0.1 to 0.18 ns.

Placement keeps the unscaled estimates, as before.

Three earlier forms of the repeaters failed. Built after the timing-driven
placement and aimed at the link registers where it had left them, halfway
along the channel, the chains stopped short, the registers later moved to
the east end and repair strung size-1 buffers on the rest (-1.70 ns at
placement). Aimed at the east end but left movable, the repeaters were moved
up to 300 µm by the legalizer, and the links zigzagged across the cuts
(97.6% of the tracks at ``u_feedline_2``). Moving the link registers to the
east end by script, after or before the chains, gave -5.9 ns at placement or
pushed other cells into the channel over ``u_feedline_3`` (127.8% of its
tracks).

Results
-------

Sign-off ran its timing checks only and passed all eight (parasitics,
corners, electrical, slack, constrained, clocks, constraints and
exceptions). From its report::

   verdict PARTIAL
   setup_slack_func_slow_1p08V_125C_ns 0.468296
   hold_slack_func_fast_1p32V_m40C_ns 0.078932
   clock_latency_ns 3.379569  clock_skew_ns 0.067307  port_skew_ns 0.032616

.. list-table:: Setup slack of five channel paths, flow after routing and sign-off, slow corner (ns)
   :header-rows: 1

   * - path
     - rel-1 flow
     - rel-1 sign-off
     - difference
     - top-m flow
     - top-m sign-off
     - difference
   * - P1 ``u_feedline_1/rt_data[2]`` to ``beat_data[1][2]``
     - +0.454
     - +0.036
     - +0.419
     - +3.031
     - +2.980
     - +0.051
   * - P2 ``rt_credit[0]`` to ``u_feedline_0/rt_credit``
     - +1.100
     - +0.578
     - +0.522
     - +2.114
     - +2.150
     - -0.036
   * - P3 ``rn_out_data[11]`` to ``u_feedline_0/rn_in_data[11]``
     - +1.092
     - +0.612
     - +0.480
     - +1.931
     - +1.971
     - -0.040
   * - P4 ``u_feedline_1/fb_shift[1]`` to ``update_shift[1]``
     - +1.063
     - +0.672
     - +0.391
     - +3.649
     - +3.603
     - +0.046
   * - P5 ``u_feedline_1/rt_data[11]`` to ``beat_data[1][11]``
     - +1.087
     - +0.716
     - +0.371
     - +3.542
     - +3.498
     - +0.044

rel-1's own layout, timed with the corrected extraction, reads P1 to P5
within -0.048 to +0.047 ns of sign-off. In top-m the estimates after the
tree read P1 to P5 at +1.09 to +3.56 ns, and those of global routing at
+1.30 to +3.95 ns.

.. list-table:: Whole top
   :header-rows: 1

   * - figure
     - rel-1
     - top-m
   * - placement setup WNS, TNS (ns, ideal clocks)
     - -1.368, -12.618
     - -1.636, -1.636
   * - setup and hold after the tree, flow (ns)
     - +0.450, +0.062
     - +0.142, +0.107
   * - setup and hold routed, flow (ns)
     - +0.451, +0.069
     - +0.448, +0.094
   * - sign-off setup, func, slow and fast (ns)
     - +0.036, +2.258
     - +0.468, +2.094
   * - sign-off hold, func, slow and fast (ns)
     - +0.203, +0.060
     - +0.216, +0.079
   * - sign-off setup, shift, slow and fast (ns)
     - +2.619, +4.502
     - +2.287, +4.401
   * - worst channel path, sign-off (ns)
     - +0.036
     - +1.422
   * - clock skew, mean latency, slew, slow
     - 89 ps, 3.06 ns, 65 ps
     - 67 ps, 3.38 ns, 48 ps
   * - port skew
     - 57 ps
     - 33 ps
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - channel repeaters, repair buffers
     -
     - 1,085, 2,099 (rel-1 2,777 repair buffers)
   * - bus channel tracks at ``u_feedline_3``
     - 66.5%
     - 67.1%
   * - design area, SRAMs and partitions included (µm²)
     - 6,377,925
     - 6,405,437

The flow now reads the whole top's setup 0.020 ns below sign-off and its
hold 0.015 ns above, where it read setup 0.415 ns above before. A setup
margin of 0.1 ns covers the rest. The global-route estimate reads the clock
trees 0.2 to 0.5 ns later than the routed layout. That is pessimistic on
most paths, but it read hold into the frame buffer SRAMs 0.08 ns better than
the routed layout (``g_feedline[2]`` A_DIN[1], 0.110 against 0.027 ns). With
a hold margin of 0.1 ns the first routed top signed off at +0.023 ns of
hold. With 0.18 ns the SRAM inputs keep +0.123 ns and the worst hold is an
IQ input at +0.079 ns.

The worst setup path of the top is now the frame buffer SRAM read
(+0.47 ns), which does not cross the partition boundary. The channel paths
keep 1.42 ns or more, the worst ``u_sequencer.seq_half`` into
``u_feedline_0``. The delay of each link is given in the chapter Physical
design, section Port budgets.

Not done
--------

- The partition was not rebuilt. Its flow still takes the platform's wire
  values with 2 ohm cuts, so its estimates and the SPEF of its views are a
  little optimistic against its own sign-off. A fit on the partition's own
  nets is needed before it changes.
- The partition's clock tree was not made shallower, and no top register
  was moved to an earlier branch of the tree.
- Only timing was signed off. DRC, LVS, antennas, IR drop, the own checks
  with flat timing, the ECO and the kit update's 12% on the channel were not
  run. The ECO script takes the fitted wire values for the top but still
  extracts at nominal values, and it was not run.
- The clock wire values were only compared on 71 clock nets, not fitted.

Correlation of the partition with sign-off
==========================================

In run rel-11 the partition's flow read +0.794 ns of setup after routing and
sign-off +0.658 ns at the slow corner, both on the recovery check of
``g_lane[1].g_active.u_lane.hist_read[22]`` from ``rst_n``. The partition
was then built again from the same RTL as run co-p, at 4 threads, with the
changes below.

Five paths were followed through both runs:

- P1, ``rst_n`` to ``g_lane[1].g_active.u_lane.hist_read[22]`` (RESET_B), the
  worst endpoint of rel-11. It runs through the reset tree, whose nets are
  the longest Metal5 wires of the partition (up to 2.0 mm of Metal5 a net).
- P2, ``u_demodulator.d_q[1]`` to ``g_lane[1].g_active.u_lane.db_3[28]``,
  rel-11's worst path between registers.
- P3 and P4, the SRAM reads ``u_sums_ram`` A_DOUT[63] to ``sums_read[63]``
  in lane 0 and ``u_grad_ram`` A_DOUT[63] to ``grad_read[63]`` in lane 1,
  the worst read of each lane.
- P5, ``g_lane[1].g_active.u_lane.grad_read[0]`` to ``db_3[15]``, a lane
  path whose first net carries 0.89 mm of Metal5.

Cause
-----

The partition's flow extracted the routed layout at nominal capacitance for
both corners, with the platform's 2 ohm cuts, as the top did before run
top-m. The flow's timer gave these results on rel-11's routed partition, one
correction at a time:

.. list-table:: rel-11's partition, setup slack at the slow corner (ns)
   :header-rows: 1

   * - timing
     - P1
     - P2
     - P3
     - P4
     - P5
   * - flow's extraction, nominal capacitance, 2 ohm cuts
     - +0.794
     - +1.065
     - +1.141
     - +1.265
     - +1.222
   * - capacitance x 1.12, as sign-off
     - +0.715
     - +0.939
     - +1.158
     - +1.288
     - +1.119
   * - and the kit's cut resistance
     - +0.661
     - +0.906
     - +1.169
     - +1.306
     - +1.097
   * - sign-off's SPEF
     - +0.669
     - +0.971
     - +1.161
     - +1.298
     - +1.151
   * - and sign-off's functional constraints
     - +0.658
     - +0.971
     - +1.161
     - +1.298
     - +1.151
   * - sign-off
     - +0.658
     - +0.972
     - +1.161
     - +1.298
     -

The capacitance costs 0.08 to 0.13 ns on the reset tree and the lane
logic, and the cut resistance another 0.02 to 0.05 ns. On the SRAM reads
both corrections delay the capture clock more than the data, so P3 and P4
gain. The flow's extraction holds 1.3% more capacitance than sign-off's
(2.3% in the median net, 6% on the clock nets) and the same resistance
within 0.5%, which costs P2 and P5 0.05 to 0.07 ns over about thirty
stages. The last 0.011 ns of P1 is the reference register of the input
delay. The flow picks it when it reads the constraints, before any
parasitics, and sign-off after extraction. The timer is not a cause: with
sign-off's SPEF and constraints it reads P1 to P4 within 0.001 ns of
sign-off's report. Sign-off reports only the worst path of each endpoint,
so P5 and the later P2 are given by the flow's timer on sign-off's SPEF and
constraints.

The top's fitted wire values do not fit the partition. A least-squares fit
of sign-off's slow SPEF against the routed length per layer, over the
21,783 signal nets of rel-11, gives less capacitance on Metal4 and Metal5
than the bus channel's crowded wires have. The top's values read the
partition's nets 19% heavy over 150 µm and 22% heavy from 20 to 150 µm.

.. list-table:: Wire capacitance at the slow corner (fF/µm)
   :header-rows: 1

   * - layer
     - partition, fitted
     - top, fitted
     - platform
   * - Metal2
     - 0.212
     - 0.207
     - 0.189
   * - Metal3
     - 0.202
     - 0.218
     - 0.205
   * - Metal4
     - 0.175
     - 0.207
     - 0.186
   * - Metal5
     - 0.153
     - 0.228
     - 0.096

The fit gives 0.44 ohm/µm on every layer and 20.1 ohm per cut, as at the
top. Against the placement's own length estimate of the routed nets,
sign-off gives 0.184 fF/µm and 1.3 ohm/µm for signal wires. The clock nets
carry 0.140 fF/µm of routed length, which the top's clock value already
gives.

Changes
-------

- The partition has wire values of its own (``flow/feedline/wire_rc.tcl``),
  the fitted ones divided by 1.12, with the kit's cut resistance. Estimates
  use 1.3 ohm/µm and 0.165 fF/µm for signal wires and the top's 0.5 ohm/µm
  and 0.125 fF/µm for clock wires.
- The routed partition is extracted once and scaled per corner, as the top
  is. The timing views and the ECO take the same cut resistance.
- With these values alone (run co-p) the flow read the five paths from
  0.02 ns above to 0.07 ns below sign-off, and a setup margin of 0.1 ns
  signed off at +0.525 ns. Its ECO then failed at -0.116 ns, on the
  reset's recovery and later on the datapath, so the margin was set with the
  ECO in view (below).

Margin
------

The remaining difference between the flow and sign-off is at most 0.07 ns,
with the flow on the pessimistic side, so 0.1 ns covers it. The kit update's
ECO takes more. It adds 12% of capacitance on Metal1 to Metal5 and rebuilds
every banned cell from two allowed ones, which puts a second stage into the
carry chains of the datapath (``grad_read`` to ``db_3``, about 35 stages,
lost 0.75 ns in one ECO of the development runs). In run rel-11 the ECO took
0.33 ns of the partition's setup. The partition's repair therefore keeps
0.4 ns: 0.1 ns for the correlation and 0.3 ns for the ECO. A margin of
0.7 ns was tried and left the datapath at +0.34 ns in the flow, worse than
0.4 ns, because the repair then works on the estimates' pessimism at the
clock tree stage. The hold margin stays at 0.1 ns.

Results
-------

Run sp-1 is the partition of release 1.2 (the margin above, the spare pool,
the reset tree kept as built, the clock tree of the chapter Physical design
and the repairs of slew). The five paths, flow after routing against
sign-off, slow corner:

.. list-table:: Setup slack of the five paths (ns)
   :header-rows: 1

   * - path
     - rel-11 flow
     - rel-11 sign-off
     - difference
     - sp-1 flow
     - sp-1 sign-off
     - difference
   * - P1
     - +0.794
     - +0.658
     - +0.136
     - +0.460
     - +0.505
     - -0.045
   * - P2
     - +1.065
     - +0.972
     - +0.093
     - +0.874
     - +0.944
     - -0.070
   * - P3
     - +1.141
     - +1.161
     - -0.020
     - +1.290
     - +1.289
     - +0.001
   * - P4
     - +1.265
     - +1.298
     - -0.033
     - +1.356
     - +1.353
     - +0.003
   * - P5
     - +1.222
     - +1.151
     - +0.071
     - +0.817
     - +0.883
     - -0.066

The flow's worst after routing is +0.288 ns against sign-off's +0.332 ns.
The flow reads the partition's outputs about 0.12 ns pessimistic, because
it takes another reference register for an output delay and times it at its
early arrival with reconvergence credit, where sign-off takes the late
arrival. P1 fell from +0.658 to +0.505 ns because the reset tree's upper
buffers now keep their size 8 instead of the size 16 that repair had given
them, which the kit update bans.

.. list-table:: Partition, sign-off timing (ns)
   :header-rows: 1

   * - figure
     - rel-11
     - sp-1
   * - setup, hold, func, slow
     - +0.658, +0.264
     - +0.332, +0.310
   * - hold, func, fast
     - +0.067
     - +0.087
   * - ECO setup, hold
     - +0.332, +0.090
     - +0.133, +0.136

Not done
--------

- The ECO's setup moves by 0.1 to 0.2 ns between builds of the same
  design that differ in a few cells, because each round of its repair moves
  thousands of cells. It keeps the round with the best setup slack, and the
  release build is checked at sign-off. The carry chains' second stage is
  the cost of the kit update's bans, and no recipe of allowed cells avoids
  it.
- The clock wire values of the estimates were compared on the partition's
  clock nets, not fitted.
- The flow still picks the reference register of the port delays before
  extraction, and times an output's reference register early. Both were
  left as they are, since they are pessimistic on the outputs and within
  0.02 ns on the inputs.
