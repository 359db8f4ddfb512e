Runs
====

Every layout run that decided something, in order. Slack is in ns at the slow
corner for setup and the fast corner for hold, from the flow's own extraction
unless the row says sign-off. Overflow is global routing's, in gcell edges
over capacity. DRC is the router's violation count after detailed routing.
Area is the die, with the starting utilization of the partition. Rows up to
rel-1 count the synthesized netlist before scan. The floorplan holds the scan
flops, and counted that way rel-1 starts at 65.3% (its floorplan log reads
``Design area 963644 um^2 65% utilization``). Rows after rel-1 count the
scan flops.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - fl-1
     - feedline, first RTL
     - routed, views without GDS
     - +0.380
     - 0
     - +0.035
     - 401 nets over 202 tracks at a channel mouth, then 0
     - 0
     - 1,385.3 x 1,107.5 µm, 62%
     - `fl-1`_
   * - fl-2
     - feedline, 7da4718
     - finished, views, sign-off without gatesim and decks
     - +0.269 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 1,353.6 x 1,096.2 µm, 67.1%
     - `fl-2`_
   * - fl-3
     - feedline, 1e515bc (rows 4 µm from the SRAMs)
     - finished, views, whole sign-off: SIGNOFF PASS
     - +0.431 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0
     - 1,353.6 x 1,096.2 µm, 67.1%
     - `fl-3`_
   * - top-1
     - tracker, fa00d48, stand-in partition abstract
     - routed
     - +0.311
     - 0
     - +0.011
     - 745 edges, 1,519 tracks
     - 0
     - 5,916 x 1,183 µm
     - `top-1`_
   * - top-2
     - tracker, 239e030, partition views of fl-2
     - finished, views
     - +0.197
     - 0
     - +0.032
     - 0
     - 124, all on VDD at one grid via stack
     - 5,916 x 1,183 µm
     - `top-2`_
   * - top-3
     - tracker, cdaf538, partition views of fl-3
     - finished, views, sign-off layout and timing checks
     - +0.165 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0
     - 5,916 x 1,183 µm
     - `top-3`_
   * - top-4
     - tracker, 33c4779, partition views of fl-3
     - finished, views, whole sign-off: SIGNOFF PASS
     - +0.079 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 5,916 x 1,183 µm
     - `top-4`_
   * - fl-4
     - feedline, 1e515bc layout, bench of c7e7fae
     - whole sign-off again after the bench's new reset cases: SIGNOFF PASS
     - +0.431 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0
     - 1,353.6 x 1,096.2 µm, 67.1%
     - `fl-4`_
   * - top-5
     - tracker, e0794e2 (ring master fix, setup margin 0.55 ns)
     - finished, views, whole sign-off: SIGNOFF PASS
     - +0.092 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 5,916 x 1,183 µm
     - `top-5`_
   * - eco-1
     - feedline_eco, kit update
     - ECO on fl-3's database, whole sign-off under the updated kit: SIGNOFF PASS
     - +0.044 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0
     - 1,353.6 x 1,096.2 µm, frozen outline
     - ``runs/eco.rst``
   * - eco-2
     - tracker_eco, kit update
     - ECO on top-5's database, whole sign-off under the updated kit: SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0
     - 5,916 x 1,183 µm, frozen outline
     - ``runs/eco.rst``
   * - area-a
     - feedline, attempt on logic and registers (normalizer squarers, high synthesis effort)
     - placed; routed at the old outline
     - +0.173 at placement, +0.472 routed
     - 0
     - +0.074 routed
     - 0
     - 0
     - 1,353.6 x 1,096.2 µm, 65.7%
     - ``runs/area.rst``
   * - area-b
     - feedline, attempt on the micro-architecture (projector shared by the lanes)
     - placed
     - -0.193 at placement
     - -2.136
     - not routed
     - not routed
     - not routed
     - 1,353.6 x 1,096.2 µm, 63.2%
     - ``runs/attempt_b.rst``
   * - area-c
     - both levels, attempt on the floorplan (strip budget derived again, S12)
     - finished at both levels, partial sign-off
     - feedline +0.242, tracker -0.150 (sign-off)
     - top: two endpoints miss
     - +0.054, +0.041 (sign-off)
     - 0
     - 0
     - 1,362.24 x 1,089.48 µm, 66.5%
     - ``runs/attempt_c.rst``
   * - area-abc
     - both levels, the three attempts together
     - finished at both levels and both ECOs, partial sign-off
     - feedline +0.313, tracker +0.145 (sign-off)
     - 0
     - +0.081, +0.023 (sign-off)
     - 0
     - 0
     - 1,362.24 x 1,089.48 µm, 61.3%
     - ``runs/closure.rst``
   * - rel-1
     - every level, 03ab88a, make signoff on a clean checkout
     - finished, ECO at both levels, whole sign-off at all four configurations: SIGNOFF PASS each
     - feedline +0.666, tracker +0.036; ECO +0.014 and +0.385 (sign-off)
     - 0
     - feedline +0.070, tracker +0.060; ECO +0.062 and +0.114 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 61.3% before scan, 65.3% with scan flops; strip 5,916 x 1,183 µm
     - `rel-1`_
   * - area-c2
     - both levels, strip budget derived again from rel-1, release 1.0's RTL
     - routed at both levels, no sign-off
     - feedline +0.421, tracker +0.283 (flow)
     - 0
     - feedline +0.091, tracker -0.037 (flow)
     - not recorded
     - 0
     - 1,363.20 x 1,093.26 µm, 64.98% with scan flops
     - ``runs/attempt_c2.rst``
   * - area-d
     - feedline, c3bb769 (sent record recomputed, tone of cycle 1 from the slot counter)
     - placed
     - -0.224 at placement
     - -44.227 at placement, recovery included
     - -0.324 at placement
     - not routed
     - not routed
     - 1,362.24 x 1,089.48 µm, 61.95% with scan flops
     - ``runs/sent_record.rst``
   * - area-e
     - feedline, b508460 to bb0b688 on area-d (demodulator and tracker logic shared by the lanes)
     - placed
     - -0.469 at placement
     - not recorded
     - -0.232 at placement
     - not routed
     - not routed
     - 1,362.24 x 1,089.48 µm, 60.33% with scan flops
     - ``runs/time_sharing.rst``
   * - top-m
     - tracker on rel-1's partition views (fitted wire values, extraction at sign-off's corners, channel repeaters)
     - finished, sign-off timing checks only
     - +0.468 (sign-off)
     - 0
     - +0.079 (sign-off)
     - not recorded
     - 0
     - 5,916 x 1,183 µm
     - ``runs/correlation.rst``
   * - rc-11
     - every level, release 1.1 candidate (0f3728d), development build
     - finished, ECO at both levels, whole sign-off at all four configurations: SIGNOFF PASS each
     - feedline +0.658, tracker +0.443; ECO +0.332 and +0.295 (sign-off)
     - 0
     - feedline +0.067, tracker +0.101; ECO +0.090 and +0.184 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 60.4% with scan flops; strip 5,916 x 1,183 µm
     - `rc-11`_
   * - rel-11
     - every level, bf5fe09, make signoff on a clean checkout beside the project's own
     - finished, ECO at both levels, whole sign-off at all four configurations with the lock compared: SIGNOFF PASS each; release bars PASS at all four
     - feedline +0.658, tracker +0.443; ECO +0.332 and +0.295 (sign-off)
     - 0
     - feedline +0.067, tracker +0.101; ECO +0.090 and +0.184 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 60.4% with scan flops; strip 5,916 x 1,183 µm
     - `rel-11`_
   * - co-p
     - feedline on release 1.1 (wire values fitted to sign-off's extraction, extraction at sign-off's corners, margin 0.1 ns)
     - finished, ECO, sign-off timing checks only
     - +0.525, ECO -0.116 (sign-off)
     - ECO: 20 endpoints miss
     - +0.096 (sign-off)
     - 0
     - 0
     - 1,362.24 x 1,089.48 µm
     - ``runs/correlation.rst``
   * - ck-1
     - feedline on release 1.1, tree cells of drive 4 and 8, 150 µm between tree cells
     - finished, ECO, sign-off timing checks only
     - +0.146 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 1,362.24 x 1,089.48 µm
     - ``runs/clock_tree.rst``
   * - sp-1
     - every level, release 1.2 development (spare pool, fitted wire values, clock trees, ECO rounds)
     - finished, ECO at both levels, sign-off timing checks, own clock slew, spare and flat timing checks
     - feedline +0.332, tracker +0.429; ECO +0.133 and +0.427 (sign-off)
     - 0
     - feedline +0.087, tracker +0.068; ECO +0.136 and +0.152 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 60.7% with scan flops and spares; strip 5,916 x 1,183 µm
     - `sp-1`_
   * - rel-12
     - every level, 5b2a476, make signoff on a clean checkout beside the project's own
     - finished, ECO at both levels, whole sign-off at all four configurations with the lock compared: SIGNOFF PASS each; release bars PASS at all four
     - feedline +0.332, tracker +0.404; ECO +0.133 and +0.388 (sign-off)
     - 0
     - feedline +0.087, tracker +0.054; ECO +0.136 and +0.143 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 60.7% with scan flops and spares; strip 5,916 x 1,183 µm
     - `rel-12`_
   * - rep-1
     - every level, 5b2a476 built again level by level on a clean clone, then with the top's repair slew set in its own settings
     - finished, ECO at both levels, digests of DEF and GDS against rel-12
     - as rel-12 once the top's setting was made its own
     - 0
     - as rel-12
     - 0
     - 0
     - as rel-12
     - ``runs/repeat.rst``
   * - fix-1
     - PAUSE fix on release 1.2's ECO databases, release 1.3 development
     - fixed databases at both levels, whole sign-off at ``feedline_fix`` and ``tracker_fix``, own checks on the fixed databases
     - feedline +0.133, tracker +0.388 (sign-off)
     - 0
     - feedline +0.136, tracker +0.143 (sign-off)
     - 0
     - 0
     - as rel-12; 9 spares of the partition connected, 28 nets routed again
     - ``runs/pause_fix.rst``
   * - rel-13a
     - every level, f5fbaef, make signoff on a clean checkout beside the project's own
     - release 1.2's databases to their recorded digests, both fixed databases, whole sign-off at all six configurations: SIGNOFF PASS each; own layout checks 65 passed, 1 failed
     - as rel-13
     - 0
     - as rel-13
     - 0
     - 0
     - as rel-12
     - `rel-13`_
   * - rel-13
     - every level, 1d9ce80, make signoff on a clean checkout beside the project's own
     - release 1.2's databases to their recorded digests, both fixed databases, whole sign-off at all six configurations with the lock compared: SIGNOFF PASS each; own layout checks 66 passed, 0 failed; release bars PASS at all six
     - feedline +0.332, tracker +0.404; ECO +0.133 and +0.388; fix +0.133 and +0.388 (sign-off)
     - 0
     - feedline +0.087, tracker +0.054; ECO +0.136 and +0.143; fix +0.136 and +0.143 (sign-off)
     - 0
     - 0
     - partition 1,362.24 x 1,089.48 µm, 60.7% with scan flops and spares; strip 5,916 x 1,183 µm
     - `rel-13`_
   * - rep-2
     - every level of release 1.3, 1d9ce80, on a clean checkout at 8 threads
     - release 1.2's four databases and release 1.3's two fixed ones; the fixed ones' digests recorded in ``runs/fix_digests.txt``
     - as rel-13
     - 0
     - as rel-13
     - 0
     - 0
     - as rel-13
     - ``runs/fix_digests.txt``
   * - g165-1
     - feedline_165 and tracker_165, ab9e709 to c4fdf01
     - both levels finished; partition whole sign-off (all but DRC, LVS and record)
     - feedline +0.259 (sign-off +0.282), tracker +0.053
     - 0
     - feedline +0.073 (sign-off +0.065), tracker +0.097
     - 0
     - 0
     - as rel-12, 62.2%
     - ``runs/grade_165.rst``
   * - g165-2
     - feedline_165, 9e0e9e9
     - routed
     - +0.131
     - 0
     - +0.080
     - 0
     - 0
     - 61.9%
     - ``runs/grade_165.rst``
   * - g165-3
     - feedline_165, 73d9dcf; tracker_165 with 14 um straps
     - partition routed, whole sign-off all but record; the top stopped at placement (bus channel 70.4%)
     - feedline +0.258 (sign-off +0.304)
     - 0
     - feedline +0.070 (sign-off +0.063)
     - 0
     - 0
     - 61.9%
     - ``runs/grade_165.rst``
   * - g165-4
     - feedline_165 and tracker_165, 66971de
     - both levels finished; partition sign-off failed one antenna check
     - feedline +0.221, tracker +0.220
     - 0
     - feedline +0.070, tracker +0.067
     - 0
     - 0
     - 61.9%
     - ``runs/grade_165.rst``
   * - g165-5
     - feedline_165, a4f14e9
     - finished, views, whole sign-off all but record
     - +0.221 (sign-off +0.262)
     - 0
     - +0.070 (sign-off +0.065)
     - 0
     - 0
     - 61.9%
     - ``runs/grade_165.rst``
   * - g165-6
     - tracker_165, d35f52c
     - finished, views, whole sign-off all but levels and record; own checks of both levels
     - +0.144 (sign-off +0.116)
     - 0
     - +0.068 (sign-off +0.064)
     - 0
     - 0
     - strip 5,916 x 1,183 µm, bus channel 68.0%
     - ``runs/grade_165.rst``
   * - rel-14
     - every level and both grades, e0abf9d, make signoff on a clean checkout beside the project's own
     - release 1.2's and 1.3's databases to their recorded digests, the 165 MHz grade, whole sign-off at all eight configurations with the lock compared: SIGNOFF PASS each; own layout checks 91 passed, 0 failed; release bars PASS at all eight
     - as rel-13 at 155 MHz; feedline_165 +0.262, tracker_165 +0.116 (sign-off)
     - 0
     - as rel-13 at 155 MHz; feedline_165 +0.065, tracker_165 +0.064 (sign-off)
     - 0
     - 0
     - as rel-13; the grade's partition 61.9%
     - `rel-14`_
   * - pw-1
     - feedline_165, 7bfc278 with tree settings on the command line
     - trial trees at the tree stage on rel-14's placement; one routed, sign-off power only
     - +0.226 (flow)
     - 0
     - +0.066 (flow)
     - 0
     - 0
     - 61.9%; power 66.93 mW
     - ``runs/power.rst``
   * - pw-2
     - feedline_165 and tracker_165, history, read register, mean and queue changes with pw-1's tree
     - finished, whole sign-off of both levels but frozen (no frozen DEF in the folder), levels and record
     - +0.259 and +0.246 (sign-off)
     - 0
     - +0.087 and +0.082 (sign-off)
     - 0
     - 0
     - 61.8%; power 50.76 and 231.34 mW
     - ``runs/power.rst``
   * - pw-3
     - feedline_165, late gradient read
     - finished; design, bench, coverage, mutants and power by sign-off at both levels
     - +0.008 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 0
     - 0
     - 61.96%; power 44.99 mW
     - ``runs/power.rst``
   * - pw-4
     - feedline_165 and tracker_165, 928732a's code
     - finished, views, whole sign-off of both levels with the record written: SIGNOFF PASS; own checks of both levels
     - +0.042 and +0.288 (sign-off)
     - 0
     - +0.083 and +0.087 (sign-off)
     - 0
     - 0
     - 61.96%; bus channel 69.5%; power 45.10 and 209.13 mW
     - ``runs/power.rst``
   * - rel-15
     - every level and both grades, 928732a, make signoff on a clean checkout beside the project's own
     - release 1.2's and 1.3's databases to their recorded digests, the 165 MHz grade equal to pw-4's, whole sign-off at all eight configurations with the lock compared: SIGNOFF PASS each, power goals included; own layout checks 94 passed, 0 failed; release bars PASS at all eight
     - as rel-13 at 155 MHz; feedline_165 +0.042, tracker_165 +0.288 (sign-off)
     - 0
     - as rel-13 at 155 MHz; feedline_165 +0.083, tracker_165 +0.087 (sign-off)
     - 0
     - 0
     - as rel-13; the grade's partition 61.96%; power 45.10 and 209.13 mW
     - `rel-15`_

The four rows area-a to area-abc are the attempts at the partition's 62%
starting utilization. Each of the first three alone missed it (65.7%, 63.2%
and 66.5%). Together they reach 61.3%, and that design was taken through the
whole flow.

Rows area-c2 to area-e are the attempts after the starting utilization came
to be counted with the scan flops, from release 1.0's 65.25%. The strip gave
a quarter point and was not taken. The recomputed sent record reached 61.95%,
and the lanes' shared demodulator and tracker logic 60.33% on top of it.
Row top-m is the top's correlation with sign-off on release 1.0's partition.
Rows co-p and ck-1 are the partition's correlation and the first of its new
clock trees on release 1.1's layout, and sp-1 is release 1.2's development
build. Row rep-1 builds release 1.2 a second time and finds why its top had
differed between builds, and fix-1 is release 1.3's development of the
metal-only PAUSE fix.

rel-15
------

Release 1.5 was cloned beside the project's checkout, and ``make signoff``
ran once with ``build/`` empty at the default 8 threads, from 18:10 to 20:04
(113 minutes), with the release bars of each configuration beside it once
that configuration's whole run had printed its verdict. It built release
1.2's four databases and release 1.3's two fixed databases, and all twelve
digests, DEF and GDS, equalled those in ``runs/start_digests.txt`` and
``runs/fix_digests.txt``. The grade's two databases equalled those of run
pw-4 byte for byte, and their digests are in ``runs/grade_digests.txt``.
With ``--record``; ``runs/signoff.csv`` came out unchanged::

   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_fix: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_165: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS tracker_fix: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS tracker_165: 31 passed; not applicable: rebuilt, faults, record
   94 passed, 0 failed

The lock was compared and passed in all eight runs, and the goals check of
the two grade configurations passed with their power goals (45.10 mW against
57.5, 209.13 mW against 260.0). The figures of the six earlier
configurations equal those of rel-14. The release bars, each in a folder of
its own::

   SIGNOFF PASS feedline: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_fix: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_165: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tracker_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tracker_fix: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tracker_165: 32 passed; not applicable: rebuilt, faults

Lines of each run are in ``runs/signoff_*.txt``. ``make sram-energy`` and
``make check-port-trace`` were run on the same sources in run pw-4 (the
grade's RTL did not change after it): the partition's SRAMs draw 28.95 mW
counted access by access, and the port traces are identical in 12 of 12
runs.

CI (``.ci/run`` with an empty HOME, on a clean clone) passed 53 steps and
failed none at commit 928732a in 14 min 29 s, beside the first twenty
minutes of the run above, and again at commit f795209, which changes only
documents and run records, in 12 min 46 s.

rel-14
------

Release 1.4 was cloned beside the project's checkout, and ``make signoff``
ran once with ``build/`` empty at the default 8 threads, from 13:18 to 15:30
(132 minutes), with the release bars of each configuration beside it once
that configuration's whole run had written its report. It built release
1.2's four databases and release 1.3's two fixed databases, and all twelve
digests, DEF and GDS, equalled those in ``runs/start_digests.txt`` and
``runs/fix_digests.txt``. The grade's two databases equalled those of runs
g165-5 and g165-6 byte for byte. With ``--record``, so that
``runs/signoff.csv`` gained the rows of the two grade configurations::

   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_fix: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS feedline_165: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS tracker_fix: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS tracker_165: 31 passed; not applicable: rebuilt, faults, record
   91 passed, 0 failed

The lock was compared and passed in all eight runs. The figures of the six
earlier configurations equal those of rel-13. The release bars, each in a
folder of its own::

   SIGNOFF PASS feedline: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_fix: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_165: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tracker_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tracker_fix: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tracker_165: 32 passed; not applicable: rebuilt, faults

The memory in use, sampled every 10 s from 14:07 on, stayed under 17 GB
with a top's whole run and a release bar side by side. Lines of each run are in ``runs/signoff_*.txt``.

CI (``.ci/run`` with an empty HOME, on a clean clone) passed 47 steps and
failed none at commit d35f52c in 14 min 28 s, beside other runs, and at
commit e84ba3b in 14 min 2 s, with the 155 MHz and 165 MHz flows side by
side.

rel-13
------

Release 1.3 was cloned beside the project's checkout so that the sign-off
command could compare the lock, and ``make signoff`` ran once with
``build/`` empty at the default 8 threads. The first such run, of commit
f5fbaef (rel-13a), took 80 minutes. It built release 1.2's frozen and ECO
databases again, and all eight digests, DEF and GDS, equalled those of run
rel-12 in ``runs/start_digests.txt``. The fix stage checked the ECO
databases' digests before it started, connected the PAUSE fix on the
partition (28 nets routed again, no cell changed) and built the top's fixed
database on the fixed partition (no net routed again). The sign-off command
then gave SIGNOFF PASS at all six configurations with the lock compared. The
own layout checks failed one step of 66, flat timing of the fixed
hierarchy::

   FAIL build/checks/timing/tracker_fix/func_slow_flat.log: drivers without parasitics

The fix takes all the inputs that spare tie ``spare_20_tie_3`` held, so the
tie drives a net with no load, which has no parasitics, in each of the four
copies. Flat timing now leaves aside a driver whose net has no load, as it
already left aside the spares' open outputs, and commit 1d9ce80 holds that
change alone. The layouts do not depend on it.

The run of commit 1d9ce80 (rel-13) took 93 minutes, under the load of the
release bars that ran beside it. Its databases equal rel-13a's at all six
configurations, DEF and GDS, and release 1.2's four equal rel-12's. With
``--record``, so that ``runs/signoff.csv`` gained the rows of the two fix
configurations::

   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS feedline_fix: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker_fix: 31 passed; not applicable: rebuilt, faults, record
   66 passed, 0 failed

The lock was compared and passed in all six runs. The frozen check of
``feedline_fix`` read cells added, removed, resized and moved 0 and 28 nets
routed again; that of ``tracker_fix``, from the ECO's netlist, cells added,
removed and resized 0, and the own check found its DEF equal to the ECO
DEF's recorded digest. The own checks read the worst clock pin at the slow
corner at 103.8 ps (partition), 108.2 ps (its ECO and its fix), 94.6 ps
(top) and 98.5 ps (its ECO and its fix), and flat timing at +0.146 ns setup
and +0.126 ns hold for both the ECO and the fixed hierarchy. The release
bars, ``signoff run --release`` at each configuration with a folder of its
own, on the same layouts::

   SIGNOFF PASS feedline: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS feedline_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tracker_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS feedline_fix: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tracker_fix: 32 passed; not applicable: rebuilt, faults

The release bars of ``feedline_fix`` ran once before the whole run had
written its row to ``runs/signoff.csv`` and failed on that alone
(``runs/signoff.csv has no row for feedline_fix``); they were run again
after it. CI (``.ci/run`` with an empty ``HOME`` on a clean clone) gave 29
passed, 0 failed at f5fbaef. Lines of each whole run are in
``runs/signoff_*.txt``.

rc-11
-----

Both levels of the release 1.1 candidate were taken through the flow, the
ECO and a whole sign-off run at each configuration, from a development
build at 4 threads. The flow gives the same layouts at 4 and 8 threads
(the partition's routed DEF compared equal). The top first failed one
electrical item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[45]

The last top scan chain ends on ``u_ring_master.rn_out_data[3]``, a link
register whose net feeds a channel repeater, so the net was kept from repair
and the port buffering skipped it. The top's placement now frees the output
ports' nets for their buffers and keeps them again after. The ECO top had
passed, since its repair buffers the port. After the change all four
configurations gave SIGNOFF PASS, with the lock not compared because the
development checkout has no lock beside it. The own layout checks gave
38 passed, 0 failed, with flat timing across both levels of +0.451 ns setup
and +0.039 ns hold (fast corner), and +0.282 and +0.086 ns for the ECO
hierarchy. Before the ECO the partition holds 4,275 banned instances and the
top 2,868 of its own, 19,968 with four partition copies. The top's flow read
+0.451 ns of setup after routing, against sign-off's +0.443 ns, so the
correction of run top-m holds on the new partition. The partition's flow,
which keeps the platform's wire values, read +0.794 ns against sign-off's
+0.658 ns.

rel-11
------

Release 1.1, commit bf5fe09, was cloned beside the project's checkout so
that the sign-off command could compare the lock, and ``make signoff`` ran
once with ``build/`` empty at the default 8 threads. It took 47.5 minutes.
Every level was built from its sources to GDS, the kit update's ECO ran on
both routed databases, and the sign-off command ran at each configuration
with ``--record``, followed by the own layout checks::

   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   38 passed, 0 failed

The lock was compared and passed in all four runs. Every slack of every
configuration, mode and corner equals run rc-11's, and the recorded figures
in ``runs/signoff.csv`` did not change. The release bars, ``signoff run
--release`` at each configuration with a folder of its own, on the same
layouts::

   SIGNOFF PASS feedline: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS feedline_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tracker_eco: 32 passed; not applicable: rebuilt, faults

Lines of each whole run are in ``runs/signoff_*.txt``.

rel-12
------

Release 1.2, commit 5b2a476, was cloned beside the project's checkout so
that the sign-off command could compare the lock, and ``make signoff`` ran
once with ``build/`` empty at the default 8 threads. It took 55 minutes.
Every level was built from its sources to GDS, the kit update's ECO ran on
both routed databases, and the sign-off command ran at each configuration
with ``--record``, followed by the own layout checks::

   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   48 passed, 0 failed

The lock was compared and passed in all four runs, and the figures were
written to ``runs/signoff.csv``. The release bars, ``signoff run
--release`` at each configuration with a folder of its own, on the same
layouts, gave SIGNOFF PASS at all four. The own checks count the spare pool
in all four databases and read the worst clock pin at the slow corner at
103.8 ps (partition), 108.2 ps (its ECO), 94.6 ps (top) and 98.5 ps (its
ECO). Flat timing reads +0.397 ns setup and +0.040 ns hold frozen, and
+0.146 ns and +0.126 ns after the ECO. The bus channel takes 66.8% of its
free tracks at the east edge of ``u_feedline_3``. The ECO changed 2,307
resized, 5,368 removed, 8,783 added and 11,658 moved instances in the
partition, and 248, 2,722, 5,704 and 7,894 at the top. The frozen
partition held 4,218 banned instances, and no level holds one after the ECO.

Two earlier release builds of commits 262f3d9 and 36dcc17 were stopped when
the top's ECO failed (``runs/sp1.rst``). CI (``.ci/run`` with an empty
``HOME`` on a clean clone of 5b2a476) gave 25 passed, 0 failed. Lines of
each whole run are in ``runs/signoff_*.txt``.

sp-1
----

The development build of release 1.2 on both levels and both ECO
databases. The record ``runs/sp1.rst`` gives the failures that the spare
pool, the fitted wire values and the clock trees brought and their fixes,
``runs/correlation.rst`` the partition's five paths against sign-off, and
``runs/clock_tree.rst`` the clock slew before and after.

fl-1
----

The first partition layout at 62% on the first RTL. Global routing failed
at first: 401 nets had to leave an SRAM pin channel through its east mouth,
which had 202 tracks, because the placer had filled the channels with logic.
Soft blockages over each channel, except a 15 µm band under the SRAM pins for
the read registers and ties, and layer adjustments of 0.3 on Metal2 and 0.1
on Metal3 to Metal5 cleared it, and the partition routed with no violation.

Two faults were found on the way. The scan swap dropped the CLK connection of
every flop whose clock pin the library marks as a clock, which left 634
registers unclocked, and one buffer drove all six SRAM clock pins with a slew
of 0.51 ns against a limit of 0.38 ns. The swap now skips only supply pins,
and each SRAM has its own clock buffer in its channel.

fl-2
----

The outline fixed from the strip (see the record First synthesis and the
outline), scan pins on the
east and west edges, and the RTL with the three-beat retune link. Timing repair
had strung 31 buffers on ``rst_n`` and left a recovery slack of -1.13 ns. A
balanced reset tree of 718 buffers with at most 8 loads each, kept out of
repair, took it to positive slack. The read registers were fixed in the two
rows under their SRAM's outputs, since the placer had moved some hundreds of
µm away.

Lines from the sign-off run (``--only`` without gatesim, coverage, mutants and
the decks)::

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed

Not checked in this run: coverage and mutants (run apart), DRC. Gate-level
simulation failed in every run on an assertion of the top's arbiter at the
first clock edge, because the bench released the resets without an edge and
the flops kept their random start state until that edge. The bench now gives
both resets a falling edge before the first clock edge.

fl-3
----

The first whole DRC of fl-2 found 216 markers along the east edge of the SRAM
column, where the rows came within 1 µm of the macros' buried n-layer::

   fail rule/NBL.c: 24 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 96 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 96 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The rows now stop 4 µm short of the SRAMs' sides. The same flow, in a copy of
the repository with six threads, gave a clean DRC, and the rebuilt partition
then passed its whole sign-off run with eight threads (``build/signoff/feedline``)::

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     4 of 4 items passed
   figures: ... power_mw=61.995 ... setup_slack_ns=0.43084 hold_slack_ns=0.084584
   SIGNOFF PASS feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its static IR drop is 0.10% against the partition's 2.0%. The starting
utilization stays 67.1% (listed), and the sign-off placement check counts
75.0% once the tree, repair and scan have been added.

top-1
-----

The top placed and routed against a stand-in abstract of the partition with
the planned size and pins. The frame buffer SRAMs first stood upright in one
column, and global routing needed 746 nets across an edge of 170 tracks,
since the logic below each SRAM had no way north. They now lie on their side
in two columns with their pin edges facing a 179 µm logic channel. Hold
buffers on the IQ nets, placed far from the pins, caused the rest of the
congestion, so the IQ nets are kept out of timing repair.

top-2
-----

The top on the partition views of fl-2. The bus channel carries 221 nets
over u_feedline_3, 65% of its 340 Metal3 and Metal5 tracks (limit 70%), and
the clock tree reaches the partitions' clock pins within the spine's skew.
Detailed routing left 124 violations, all on VDD at one point of the east end
(5,504, 425 µm), where grid vias of Metal4, TopMetal1 and TopMetal2 meet. The
router's report listed 64 cut shorts and 48 cut spacing faults on Via4 and 4
cut shorts on TopVia1 among them.

top-3
-----

The grid left a short piece of a Metal4 strap in the 6.72 µm gap between the
two SRAMs of each frame buffer column, with its own via stack up to TopMetal2.
The SRAM grid lays out its TopMetal1 straps from the SRAM's corner and the top
grid from the die's, so every fifth SRAM strap landed 0.04 µm beside such a
piece. The grid now keeps Metal4 out of those gaps, found by query, and
routing ends with no violation.

The first sign-off of the layout read a static drop of 1.58% and 1.64% against
the top's 1.0% once the TopMetal2 straps were fed at the strip's ends only, as
the chip's grid feeds them, instead of along their whole length (0.14%). The
pairs now stand every 60 µm instead of 120 µm:

.. list-table::
   :header-rows: 1

   * - TopMetal2 pairs
     - VDD drop
     - VSS drop
   * - every 120 µm
     - 1.58%
     - 1.64%
   * - every 60 µm
     - 0.95%
     - 0.97%

Sign-off also read -0.078 ns from ``u_feedline_1/fb_valid`` into the frame
buffer where the flow read +0.39 ns, because sign-off's slow corner carries
12% more wire capacitance than the flow's nominal extraction. A setup margin of
0.4 ns in the flow's repair gave +0.165 ns at sign-off, with hold at +0.047 ns.

Still open after this run: the 272 IQ ports have no buffer, since the south
margin has no rows, and the top's DRC did not finish in the time given to it.
The stricter antenna deck of the closing notes found no marker on the top's
GDS; the highest ratio is 199.96 against the limit of 200.

top-4
-----

Sign-off's electrical check wanted a buffer at each of the 272 IQ ports,
which ran pin to pin across the south margin into the partitions. The margin
now holds three rows under each partition, fed by a TopMetal2 pair of its own
(4 µm straps, so TM2.bR does not apply) that runs the whole strip and is fed at
both ends like the other straps. One buffer per port sits at most 9.75 µm
above its pin, and the IQ nets stay out of timing repair. The worst IQ path
into a partition keeps +1.81 ns of setup and +0.178 ns of hold.

The whole sign-off run then passed every check, with the partition's whole run
of fl-3 on the same GDS and RTL (``build/signoff/tracker``)::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.078775 hold_slack_ns=0.051035 ir_drop_pct=0.9536 power_mw=272.3
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-3
     - top-4
   * - ports without a buffer
     - 272
     - 0
   * - setup, func, slow corner
     - +0.165 ns
     - +0.079 ns
   * - hold, fast corner
     - +0.047 ns
     - +0.051 ns
   * - static drop, VDD and VSS
     - 0.95%, 0.97%
     - 0.94%, 0.95%

The DRC of this run used the kit's main rules only (``[decks] extra_rules =
false``), since the top holds over 10,000 cells and a release run leaves the
extra rules out too. The worst setup path moved to ``u_feedline_1/fb_shift[9]``
into the frame buffer, a bus-channel path, which leaves a thin margin for the
kit update's 12% of added wire capacitance.

fl-4
----

The bench gained two reset cases for finding S11, so the partition's whole
run was repeated on the same layout: SIGNOFF PASS, with the same figures as
fl-3.

top-5
-----

The ring master now leaves an access abandoned by a ring reset unanswered
(finding S11). The top rebuilt with that RTL missed setup at sign-off by
0.072 ns on one channel path::

   fail setup/func/slow_1p08V_125C: -0.072077 ns (at least 0), u_feedline_1/rt_data[1] to u_retune_arbiter.beat_data[1][1]$_DFF_PP0_/D; 1 of 5567 endpoints miss

The flow extracts at nominal RC, while sign-off's slow corner carries 12%
more capacitance, which costs the channel paths about 0.45 ns. The flow's
setup margin of 0.4 ns was below that. With 0.55 ns the same build passed
sign-off's slack check in a copy of the repository, and the top was rebuilt
with it.

The rebuilt top then passed its whole sign-off run (``build/signoff/tracker``)::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.091826 hold_slack_ns=0.057439 ... ir_drop_pct=0.9538
   SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

rel-1
-----

Release 1.0: ``make signoff`` on a clean checkout of commit 03ab88a, with
``build/`` empty and eight threads. It built both levels to GDS with their
hand-off views, ran the kit update's ECO on each, ran the sign-off command
in a whole run at ``feedline``, ``tracker``, ``feedline_eco`` and
``tracker_eco`` with ``--record``, and ended with the own layout checks.
The build and the ECOs took about seven minutes, each whole run 13 to 16
minutes. Lines of each report are in ``runs/signoff_*.txt``::

   SIGNOFF PASS feedline: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record
   38 passed, 0 failed

The lock check of the first two runs had no lock to compare, because the
checkout stood outside the project's folder. The lock was made reachable
from the checkout before the ECO runs, which compared it and passed, and
``signoff lock`` passes at the release commit. The top's DRC ran the kit's
main and extra rules.

The release bars, ``signoff run --release`` at each configuration in a
folder of its own on the same layouts and with the lock reachable, gave
(``make signoff-release`` runs them one after the other; in rel-1 they ran
side by side, each started once its level's whole run had passed)::

   SIGNOFF PASS feedline: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS feedline_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS tracker_eco: 32 passed; not applicable: rebuilt, faults

A release run of over 10,000 cells leaves out the kit's extra DRC rules.

The slack that is left is small in two places. The frozen top has +0.036 ns
on ``u_feedline_1/rt_data[2]`` into the arbiter, a channel link whose
partition output has 3.6 ns of clock-to-output, and the ECO partition
+0.014 ns. The strict antenna deck (the kit's deck, counting no driver that
only a higher metal joins) found no marker in the top's GDS. The top's DRC
marker files hold five M2.d markers (Metal2 area under 0.144 µm²) of the
top's own via landings on the pins at the partitions' north edges, inside
the partitions' outline, which sign-off does not count there. Merged with
the partition's pin shapes, each of those pieces measures 0.1449 µm² in the
full GDS, so they are not faults of the chip.
