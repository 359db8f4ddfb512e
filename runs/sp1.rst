Run sp-1: spare pool, partition estimates and clock trees
=========================================================

Run sp-1 is the development build of release 1.2 on both levels and both
ECO databases, at 8 threads, with sign-off's timing checks, the clock slew
check, flat timing and the spare check after each change. It adds the spare
pool, the partition's fitted wire values and the clock trees to release 1.1,
and each of these broke something that release 1.1 had passed. This record
gives each failure, its cause and the fix, in the order found.

Failures and fixes
------------------

Spare outputs without parasitics. The spare cells' outputs drive no net, so
the timer lists them as drivers without parasitics, and flat timing and the
clock slew check stopped on them. Both now count only drivers of nets.

A scan-enable buffer over the fanout limit. The routing stage's repair left
``rebuffer7768`` driving 9 loads (sign-off's electrical check, limit 8).
Nets over the limit now have their farthest loads put behind one more buffer
after that repair, as the ECO already did.

The partition's reset recovery after the ECO. With the fitted wire values
and a margin of 0.1 ns the ECO's recovery from ``rst_n`` fell to -0.320 ns.
Repair had made some upper buffers of the reset tree size 16, which the ECO
swapped for size 8, and the ECO's repair, which does not know the tree from
the DEF, then strung 16 ``rebuffer`` cells along it::

   0.138    6.654 ^ reset_132/X (sg13g2_buf_8)
   0.138    6.791 ^ rebuffer436/X (sg13g2_buf_8)
   0.110    6.901 ^ rebuffer490/X (sg13g2_buf_8)
   ...
   -0.320   slack (VIOLATED)

The upper levels of the reset tree now keep their size in the frozen flow,
and the ECO keeps the tree's nets and cells from repair. Holding every
reset buffer at size 8 made the leaves under the SRAMs drive 300 fF and
brought recovery down to +0.199 ns, so repair still sizes the leaves.

Hold from the scan inputs. ``scan_in[60]`` reached the read register
``grad_read[1]`` through its port buffer alone, which repair leaves as it
is, and read -0.005 ns at the fast corner at sign-off. Each chain now starts
behind an ``sg13g2_dlygate4sd2_1``, on whose output hold repair can go on.
A hold round on the routed wires was tried first and failed setup on the
same pin (-0.29 ns in the flow), because its buffer stood far off.

The ECO's rounds. The partition's ECO did not settle in four rounds (-1.14,
-0.30, -0.25, -0.27 ns in the flow) and ended on whatever its last round
gave. It now runs up to eight rounds towards 0.15 ns, keeps the round with
the best setup slack and no hold miss, repairs slew and capacitance in each
round (a rebuilt cell's net had reached 2.6 ns of slew), sizes no cell down
in its setup repair, and moves cells at most two rows in its first
legalization. The top's reset to ``u_feedline_0`` had been sized down to
size-1 inverters in one ECO (-1.209 ns), and the top's later rounds had
given back what the earlier ones gained (+0.440 ns in round 7, +0.141 ns in
round 8), so the top keeps four rounds.

The address paths into the SRAMs after the ECO. Size-1 inverters drove the
long address wires to the SRAMs' pin edges with edges of 0.8 ns, which the
ECO's added capacitance slowed by 1 ns (+0.88 ns frozen, -0.11 ns after the
ECO, on ``u_grad_ram/A_ADDR[6]`` of lane 0). The partition's repair now
keeps every edge under 0.6 ns and runs once more at global routing.

A link register at the top. The timing-driven placement drew the credit
register of ``u_feedline_0``'s link 2.6 mm east of the first repeater that
the rough placement had put beside it, and the kept net between them drove
390 fF against 300 fF. The net from a top register to its first repeater is
now left to repair.

Hold into the partitions' IQ registers. Flat timing read -0.019 ns at the
fast corner from ``iq_q[74]`` into ``u_feedline_2``, while the top's timing on
the partition's views read +0.011 ns. The top keeps its IQ nets from repair,
so the IQ buffers are now ``sg13g2_dlygate4sd1_1`` (+0.090 ns flat).
Moving the IQ hold into the partition's constraints (a minimum delay of
-0.15 ns) was tried first and changed the partition's build, whose ECO then
missed setup.

The top's ECO in the release build. The top's placement of the first
release build differed from sp-1's with the same inputs (see below), and
its ECO failed twice. First the ECO's repair_design strung over thirty
``load_slew`` buffers along the top's reset into the frame buffer
(-3.98 ns of recovery), and, with the reset distribution kept, along the
frame buffer's data paths (-1.44 ns). The ECO now keeps every buffer and
inverter that carries a reset to the flops, and their nets, at both levels,
and the top's rounds leave slew and capacitance to timing repair. Without
repair_design a size-1 hold buffer of the ECO drove a frame buffer SRAM's
data input at 0.77 ns of slew against its limit of 0.595 ns, so the top's
ECO uses no size-1 buffer. The next release build's ECO then read 0.98 ns at
another data input of the same SRAMs at sign-off. Each round of the top's
ECO now puts a buffer beside every frame buffer SRAM input whose slew passes
0.5 ns, and a round that leaves one over it is not kept (in rel-12 the second
round read 0.799 ns and the fourth, which was kept, 0.495 ns).

The stage digests. Placement to finish read the synthesized constraints
without digesting them, so a change of the constraints redid only synthesis
and the floorplan. They are digested at every stage now.

Figures
-------

.. list-table:: Sign-off timing, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - configuration
     - rel-11 setup
     - rel-11 hold
     - sp-1 setup
     - sp-1 hold
   * - ``feedline``
     - +0.658
     - +0.067
     - +0.332
     - +0.087
   * - ``tracker``
     - +0.443
     - +0.101
     - +0.429
     - +0.068
   * - ``feedline_eco``
     - +0.332
     - +0.090
     - +0.133
     - +0.136
   * - ``tracker_eco``
     - +0.295
     - +0.184
     - +0.427
     - +0.152

The partition's setup is lower than in release 1.1 because its repair now
works on estimates that agree with sign-off, and its ECO's more so because
the ECO's rebuilds of the carry chains take what the frozen layout leaves.
Flat timing of sp-1 reads +0.426 ns setup and +0.034 ns hold frozen, and
+0.146 ns and +0.119 ns after the ECO.

Not checked
-----------

The top's timing-driven global placement gave a different layout in the
development build than in the release builds with the same inputs,
settings and thread count, from its first timing-driven iteration on
(``repair_design delta area: 15498.605 um^2`` against ``22899.543 um^2``).
The release builds on a clean checkout repeated each other's top, and the
partition's layout repeated in every build. The top's ECO also gave other
rounds when it ran alone than inside ``make signoff``. The cause was not
found. The release's figures are those of the release build, and sp-1's top
figures differ from them.

The ECO's setup slack moves by 0.1 to 0.2 ns between builds that differ in
a few cells. Only the release build's figure stands, and a change of the
frozen layout needs the ECO's sign-off again. Sign-off ran only its timing
checks on sp-1. The whole runs are those of the release.
