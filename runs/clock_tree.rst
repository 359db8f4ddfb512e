Clock slew at every pin of the clock network
============================================

The project's own check reads the slew at every pin of each level's clock
network (buffers, inverters, clock gates, register and SRAM clock pins) in
both modes at each corner. It holds every pin to 150 ps, and to 135 ps at
the slow corner. Sign-off's own figure covers only the register clock pins
at the typical corner.

Cause in release 1.1
--------------------

Release 1.0 and 1.1 share the flow, constraints and tree settings, so the
tree changed with the RTL. The time-shared datapath took the partition from
4,016 to 3,313 flops and moved the shared logic into the middle band. The
tree builder then built 1,285 cells of drive 1 to 16 in up to 15 levels,
where release 1.0 had used drive-1 buffers only. After the tree, the
legalization that follows the SRAM clock taps moved 247 tree cells by about
25 um and the setup repair 312 more by about 23 um (release 1.0: 11 and 27
cells by about 1 um). The read registers' leaf buffers ended 75 to 92 um
from their registers at the size chosen for 20 to 30 um.
``clkbuf_leaf_145_clk`` drove three of them up to 134 um away, at 141.8 ps
typical and 233.9 ps slow. The builder bounds the slew only at register
pins, and its nets that balance the gated branches ran up to 2.4 mm at 290
to 430 ps at the slow corner. In release 1.0 the history SRAM of lane 0 read
244 ps at its clock pin at the typical corner, which sign-off does not count.

On the development head of release 1.2 (spare pool, fitted wire values,
ECO fixes) the check failed at both levels::

   FAIL clock slew func slow: 99 pins over 135 ps, worst 293.3 ps at g_lane\[1\].g_active.u_lane.u_sums_ram.u_macro/A_CLK

The SRAM clocks failed first. Each SRAM is clocked by a drive-8 buffer beside
its tap in the tree, 500 to 1,150 um of wire from its clock pin. The top
failed at its upper levels (157 ps at ``clkbuf_15_1_0_clk/A``).

Fix
---

The physical design document derives the settings (chapter Physical design,
Partition clock tree).

- Tree cells of drive 4 and 8 only, with a drive-8 root, and a bound on the
  load of every new cell of 0.04 of its own capacitance limit. A bound on
  the distance between tree cells gave the slew too, but made the tree 20 to
  22 levels deep, and the partition's setup fell to +0.146 ns at sign-off.
- The first cell of a gated branch is moved beside its gate. Where the gate
  drives several cells, or an inv_8, a ``sg13g2_buf_4`` stands beside the
  gate. A moved cell whose loads lie over 200 um away gets a buffer halfway.
  The partition's root buffer is moved halfway to the clock port, and the
  top gets a drive-8 buffer halfway between its clk port and its root.
- A repeater every 250 um along each SRAM clock wire, with the taps chosen
  again and aiming at half the tolerance. A distance of 350 um left lane 0's
  gradient SRAM at 137 ps after the ECO.
- The tree is held in place during the legalization that follows, and in
  place and size after it, at both levels.

With the load bound alone, the branch behind ``u_gate_slot12`` of lane 0,
whose drive-1 gate drives two tree cells, read 134.7 ps frozen and 144.3 ps
after the ECO, and the frame buffer's first gate, driving an inv_8, 155.6 ps
at the top. A lower load share (0.035) made that branch worse (172 ps). The
buffers beside the gates mended both.

Results
-------

Slew is the worst pin from ``make check-clock-slew-DATABASE``, and the other
figures are from sign-off's timing checks, in the release 1.1 run rel-11 and
the release 1.2 run rel-12.

.. table:: Before and after

   ========================================  ==========================  ==============================
   item                                      rel-11                      rel-12
   ========================================  ==========================  ==============================
   partition slew, slow / typical, frozen    233.9 / 141.8 ps            103.8 / 75.6 ps
   partition slew, slow / typical, ECO       248.1 / 150.1 ps            108.2 / 79.8 ps
   partition register clock pins, slow       233.9 ps                    78.2 ps, 82.0 ps after the ECO
   top slew, slow, frozen / ECO              not measured                94.6 / 98.5 ps
   sign-off clock_slew_ps, partition         138                         49.5
   sign-off clock skew, partition            296 ps                      170 ps, 189 ps after the ECO
   sign-off clock latency, partition         1.80 ns                     1.96 ns
   partition tree cells, levels (builder)    1,285, 15                   1,445, 17
   SRAM clock advance, routed                not recorded                0.89 to 1.05 ns
   ========================================  ==========================  ==============================

Not checked
-----------

The two history SRAMs' advances end at 0.89 and 0.90 ns routed, up to
0.12 ns short of 1.0 ns and just outside the tolerance of 0.1 ns. Their read
paths keep over 1.2 ns of setup slack, and the advance was left as it is.
The slew at the partition's clock port depends on the top's driver, which
the partition's check takes from the constraints' driving cell, not from
the top's layout. The top's own check covers the partitions' clock pins.
