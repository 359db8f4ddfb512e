Sent record from the history state
==================================

Release 1.0 held 404,561 µm² of standard cells at the floorplan, scan flops
included, which is 65.25% of the partition's 1,476,798 µm² core together
with the six SRAMs (559,083 µm²). The specification's 62% allows
356,532 µm². The largest single item was the sent map of each lane, 256
flops with their decoders and a 256-to-1 read select, 43,831 µm² for the two
lanes. A sent pulse set the bit of the oldest tone in flight, and the
tone's next slot loaded its record from the bit in lane cycle 1 and cleared
it.

The record Partition area by unit explains why the bit cannot move into a
lane SRAM, and that holds for a stored bit. The bit need not be stored,
because at every check it can be recomputed from state that the lane
already holds. This change is run area-d, on commit c3bb769.

Change
------

A tone records a sent delta when the history word read in its slot has
ST = WAIT and the tone is not among the in-flight entries of its queue
(``head`` to ``tail`` - 1). The queue searches its eight entries in lane
cycle 1, with each compare masked by the occupancy, and holds the result in
one flop (``absent``) for cycle 2, where ST is tested. The map, its two
decoders, its read select and the select of the head entry's tone are gone
in each lane. The FIFO, the request queue, the full rule and the retry of
S10 are unchanged.

``tone_1`` is no longer a register. The slot counter moves only in sample
cycles, and every use of ``tone_1`` is qualified by ``slot_valid[1]`` or
``slot_valid[2]``, so ``slot_tone - 1`` gives the same tone.

Equivalence
-----------

A tone is pushed only by an issue, and the issue writes ST := WAIT with the
history write in cycle 13 of the same slot. A tone in WAIT is outstanding
and cannot issue again until its record, so it has at most one entry in
flight. That entry leaves the FIFO only on its sent pulse, which advances
``head`` at the edge at which release 1.0 set the map bit. The tone's next
check comes at least 16 cycles later, even after a resync drops eight
slots, so the history write has landed by then. The map bit is therefore set
at a check exactly when ST = WAIT and the entry has left. A record writes
ST := SENT in its own slot, so no tone records twice. A sent pulse in the
check cycle still finds the entry, and the tone records one frame later as
before, which keeps D_REC = 1 (S14). Lane 1 takes ``sent_late`` as its map
did.

The change alters the state encoding, so a combinational equivalence check
against release 1.0 cannot apply. A copy of release 1.0 was given the FIFO
search as an extra flop in ``lane_queue`` and an immediate assertion in
``lane`` that compared, in every cycle with ``slot_valid[2]``, the release's
record flop with ``absent`` and ST = WAIT. The copy also counted the
checks, which gave the figures below. All 12 runs of the bench passed with
the assertion. The design check failed on the counting copy because of its
final print, and with the print taken out it passed 14 of 14 and the bench
15 of 15.

.. list-table:: Assertion run on a copy of release 1.0, eight lanes a run
   :header-rows: 1

   * - run
     - checks
     - records
     - WAIT, still in flight
     - sent pulse in the check cycle
   * - workload
     - 135,804
     - 1,588
     - 0
     - 0
   * - latency
     - 235,804
     - 18
     - 0
     - 0
   * - backpressure
     - 215,324
     - 40
     - 579
     - 1
   * - ring
     - 362,524
     - 1
     - 0
     - 0
   * - resets
     - 448,232
     - 8
     - 0
     - 0
   * - modes
     - 551,100
     - 24
     - 73
     - 0
   * - tracking
     - 386,864
     - 142
     - 0
     - 0
   * - commonmode
     - 231,708
     - 4,072
     - 0
     - 0
   * - fullscale
     - 338,204
     - 0
     - 0
     - 0
   * - review
     - 526,620
     - 33
     - 46
     - 0
   * - epoch
     - 303,132
     - 16
     - 36
     - 4
   * - ranges
     - 198,940
     - 399
     - 338
     - 0
   * - total
     - 3,934,256
     - 6,341
     - 1,072
     - 5

With the expression inverted, every one of the 12 runs failed on the
assertion. The first version of the check failed in ``ranges`` at
246,973 ns (partition 3, lane 0, tone 34), and the fault was in the check.
The offset ``4'(3'(index) - head[2:0])`` is subtracted at four bits, since a
size cast gives its operand the cast's width, so an entry that had wrapped
past index 7 was missed (tone 34 at index 0, with head 7 and tail 12). The
check and the RTL both take the offset in a 3-bit variable.

The RTL carries two new assertions. ``slot_tone_held`` checks that in
cycle 2 the derived tone is the one sampled two cycles earlier, and
``one_entry_a_tone`` that a push never finds its tone in flight. Inverted on
a copy, the first fired in all 12 runs and the second in the 11 runs that
push.

.. list-table:: Checks of the new RTL
   :header-rows: 1

   * - check
     - result
   * - partition design
     - PASS, 14 of 14
   * - partition bench
     - PASS, 15 of 15 (12 runs)
   * - partition coverage
     - PASS, lines 740 of 740, branches 303 of 303
   * - top design
     - PASS, 14 of 14
   * - top bench
     - PASS, 16 of 16
   * - bench figures
     - tone_refresh_khz 302.8, retune latency 18 cycles, 24 contended
   * - lint, all warnings
     - the same 14 warnings as release 1.0

Area
----

The flow ran ``make LEVEL=feedline THREADS=4 synth floorplan place``.
Standard cells at the floorplan are the floorplan's design area less the six
SRAMs, and utilization is over the core. Slack is from the placement log,
before any repair, at the slow corner for setup and recovery::

   Design area 914925 um^2 62% utilization.
   worst slack max -1.092
   worst slack min -0.324
   tns max -44.227

.. list-table::
   :header-rows: 1

   * - figure
     - rel-1
     - area-d
   * - synthesized cells
     - 19,685
     - 17,387
   * - registers
     - 4,016
     - 3,488
   * - synthesized area with the SRAMs (µm²)
     - 905,265
     - 864,221
   * - floorplan design area (µm²)
     - 963,644
     - 914,925
   * - standard cells at the floorplan, scan flops included (µm²)
     - 404,561
     - 355,842
   * - starting utilization
     - 65.25%
     - 61.95%
   * - placement setup WNS, clk (ns)
     - -0.348
     - -0.224
   * - placement recovery WNS, rst_n (ns)
     - -1.123
     - -1.092
   * - placement hold WNS, clk (ns)
     - -0.310
     - -0.324
   * - area after placement (µm²)
     - 1,005,397 (68%)
     - 955,049 (65%)

The standard cells are 690 µm² under the allowance of 356,532 µm². The
floorplan prints 62% after rounding. The worst setup endpoints after
placement are ``scan_out[24]`` (-0.22 ns) and ``g_lane[1].u_lane.db_3[14]``
(-0.19 ns, -0.35 ns in release 1.0). Paths of both kinds closed after repair
in release 1.0.

.. list-table:: Units that changed, synthesized area (µm²)
   :header-rows: 1

   * - unit
     - rel-1
     - area-d
   * - sent map or record, lane 0
     - 22,018 (257 flops)
     - 1,634 (1 flop)
   * - sent map or record, lane 1
     - 21,813 (257 flops)
     - 1,680 (1 flop)
   * - slot control, lane 0
     - 3,206 (45 flops)
     - 2,801 (37 flops)
   * - slot control, lane 1
     - 3,234 (45 flops)
     - 2,829 (37 flops)
   * - queue, lane 0 and lane 1
     - 8,519 and 8,456
     - 8,640 and 8,714
   * - partition, SRAMs aside
     - 346,182
     - 305,138

The search logic takes 1,585 and 1,631 µm² in the two lanes. The unit
table came from a second synthesis at eight threads, which gave the same
netlist (17,387 cells, 864,221 µm²).

Not checked
-----------

Clock tree synthesis, routing, sign-off timing, equivalence of the new
netlist, gate-level simulation and mutants were not run in area-d. The
assertion on the copy of release 1.0 covers the bench's stimulus only, and
it is the only evidence that the map and the new expression agree. The
690 µm² left under the allowance can be lost to scan insertion, tie cells or
a change of synthesis effort. The time-sharing of run area-e brings the
partition well under it (record Demodulator and tracker logic shared by the
lanes).
