Demodulator and tracker logic shared by the lanes
=================================================

Lane 1 runs one cycle behind lane 0 on the partition's one slot phase, and
each lane takes a sample every other cycle. The projector datapath already
serves both lanes in alternate cycles. The demodulator and most of the
tracker logic now do the same, in two modules at the partition level,
``demodulator`` and ``tracker_datapath``. Each shared register holds one
lane's field for the one cycle in which that lane reads it. This change is
run area-e, on top of run area-d (record Sent record from the history
state).

Registers carried at slot rate do not halve when two lanes interleave. The
bits in flight equal the latency times the rate. A field that lives L cycles
needs L / 2 registers a lane, rounded up, at one tone every two cycles, and
a shared pipeline that takes a new value every cycle needs L. Sharing saves
one register width only where L is odd, which in this pipeline means the
registers read in a single cycle. The carried chains (mean, accumulator,
most of D̄ and of the control word, KM and KE) stay per lane. The saving is
the logic and the single-cycle registers.

Design
------

Every select follows lane 1's own valid bit for the stage and defaults to
lane 0. No select is derived from ``phase_lane_0`` or a parity. Each shared
clock gate opens on the OR of the two lanes' valid bits for the stage in
front of it.

.. list-table::
   :header-rows: 1

   * - item
     - module
     - shared stages
     - registers held once
     - select
   * - A6
     - ``demodulator``
     - scale and add (cycle 0), mean and half difference (cycle 1)
     - ``sums`` (64), ``d_i`` and ``d_q`` (32)
     - ``slot_ok`` of lane 1
   * - A8
     - ``tracker_datapath``
     - sent record and period-end rules (cycle 2), accumulate and stream
       (cycle 11), issue compare and push clamp (cycle 12)
     - ``up_shift`` (16)
     - ``slot_valid[2]``, ``[11]`` and ``[12]`` of lane 1
   * - A1
     - ``tracker_datapath``
     - result of the projector
     - ``shift`` (26)
     - none, the projector output is already shared
   * - A2
     - ``tracker_datapath``
     - clamp of the old accumulator (cycle 10)
     - ``clamp_11`` (17)
     - ``slot_valid[10]`` of lane 1
   * - A3
     - ``tracker_datapath``
     - flags read in cycle 11, history write fields
     - grad_update, grad_unseed, minus, credit, project (5), ``tone_13``,
       ``state_13``, ``cancel_13``, ``stamp_13``, ``mean_write_13`` (15)
     - ``slot_valid[10]`` and ``[12]`` of lane 1

Each lane keeps its mean, ``control_3`` to ``control_9``, an 8-bit
``control_11``, ``acc_12``, ``mean_12``, ``db_11``, its queue and its three
SRAMs. Each lane's sums SRAM takes its write data from the shared ``sums``
in its own write cycle, and each history SRAM takes its address and data
from the shared stage-13 registers. The link takes the one ``up_shift``, so
its 16-bit shift select is gone. The SRAM access cycles, the ring's
registers, the ports and the latencies (17 and 18 cycles) are unchanged. The
floorplan's rough placement puts ``u_demodulator`` and
``u_tracker_datapath`` in the middle band with the normalizer and the
projector datapath.

Three items were not taken:

- A5, one slot-valid chain and one period-end chain for the partition, with
  each stage's lane derived from ``phase_lane_0`` and the stage's parity. The
  derived lane is wrong at stage 0 in the cycle in which a lane claims the
  phase (S22), and removing its 25 flops would save only about 1,400 µm², in
  control logic that every shared stage depends on. Each shared stage
  selects from lane 1's own valid bit instead.
- A7, the gradient average and ``db_3`` shared. The average into ``db_3`` is
  among the worst paths at placement, and a longer path through it cost
  2,991 µm² of faster adders in the record Partition area by unit. The
  target is met without it.
- A9, the SRAM read registers shared. The path would run from each SRAM's
  output, 5.15 ns after its clock, through a select and over at least one
  SRAM height, and the SRAMs of a kind stand about 540 µm apart in the
  column, which would have to be reordered.

Figures per step
----------------

``make LEVEL=feedline THREADS=4 synth floorplan place`` after each step.
Standard cells at the floorplan are the design area less the 559,083 µm² of
SRAM, with scan flops, and utilization is over the 1,476,798 µm² core.
Slack is the clk group's at placement, before any repair and with ideal
clocks, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - step
     - synthesized cells
     - flops
     - synthesized area, SRAMs aside (µm²)
     - floorplan cells (µm²)
     - utilization
     - setup WNS (ns)
     - hold WNS (ns)
   * - area-d (c3bb769)
     - 17,387
     - 3,488
     - 305,138
     - 355,842
     - 61.95%
     - -0.224
     - -0.324
   * - A6 (b508460)
     - 17,173
     - 3,392
     - 297,553
     - 346,859
     - 61.35%
     - -0.876
     - -0.357
   * - A8 (937b50b)
     - 16,141
     - 3,376
     - 288,297
     - 337,372
     - 60.70%
     - -0.462
     - -0.305
   * - A1, A2, A3 (1020688)
     - 15,859
     - 3,313
     - 283,649
     - 331,809
     - 60.33%
     - -0.437
     - -0.217
   * - middle-band region (bb0b688)
     - 15,859
     - 3,313
     - 283,649
     - 331,809
     - 60.33%
     - -0.469
     - -0.232

.. list-table:: Saving at the floorplan against the estimate from release 1.0's unit table
   :header-rows: 1

   * - step
     - saved (µm²)
     - estimated (µm²)
     - flops removed
   * - A6
     - 8,983
     - 10,971
     - 96
   * - A8
     - 9,487
     - 5,868
     - 16
   * - A1, A2, A3
     - 5,563
     - 4,228
     - 63
   * - area-e in all
     - 24,033
     - 21,067
     - 175

Against release 1.0 (404,561 µm², 65.25%) the partition holds 72,752 µm²
less, and 24,723 µm² remain under the 356,532 µm² that 62% allows.

The worst setup endpoints at placement are the gradient average into
``db_3`` (lane 0 at -0.88 ns after A6, both lanes at -0.31 to -0.45 ns
after the later steps) and the ``scan_out`` ports (-0.22 to -0.47 ns). Both
were among the worst before (``db_3`` at -0.19 ns, ``scan_out[24]`` at
-0.22 ns). The ``db_3`` path starts at ``grad_read`` and now also takes
``d`` and the seed rule from the shared units. The worst hold paths run from
flops to SRAM data pins, with the SRAM clock still ideal. Timing of the
final placement with placement parasitics gave:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ns)
   * - lane ``sums_read`` through the select and adder into the shared ``sums``
     - -0.26 setup
   * - ``u_demodulator`` into lane ``db_3``
     - +0.16 setup
   * - into and out of ``u_tracker_datapath``
     - +0.53 setup
   * - shared ``sums`` to the sums SRAMs
     - -0.18 hold
   * - ``u_tracker_datapath`` to the history and gradient SRAMs
     - +0.03 hold

Registers per unit
------------------

Flops at synthesis, before the scan swap, with both lanes and the shared part
summed in each row. The planned set is A1, A2, A3, A5, A6 and A8 on top of
area-d's change, counted without A7's shared ``db_3``, so its total is 3,288.
area-e has 25 flops more, those of A5. The last row holds the port registers, lane 1's
delay registers and the projector datapath.

.. list-table::
   :header-rows: 1

   * - unit
     - flops, rel-1
     - flops, planned set
     - flops, area-e
     - of which shared
     - area, rel-1 (µm²)
     - area, area-e (µm²)
   * - SRAM wrappers, macros
     - 0
     - 0
     - 0
     -
     - 5,937
     - 5,919
   * - SRAM read registers
     - 384
     - 384
     - 384
     -
     - 18,812
     - 18,812
   * - SRAM reset sweep
     - 18
     - 18
     - 18
     -
     - 1,266
     - 1,233
   * - demodulator, sums
     - 128
     - 64
     - 64
     - 64
     - 15,367
     - 8,917
   * - demodulator, mean and difference
     - 128
     - 96
     - 96
     - 32
     - 10,750
     - 7,181
   * - demodulator, mean carried
     - 320
     - 320
     - 320
     -
     - 15,676
     - 15,676
   * - gradient estimator, average
     - 64
     - 64
     - 64
     -
     - 14,473
     - 13,961
   * - gradient estimator, new gradient carried
     - 256
     - 256
     - 256
     -
     - 12,542
     - 12,542
   * - projector, lane part and shift
     - 112
     - 86
     - 86
     - 26
     - 6,522
     - 5,187
   * - queue
     - 220
     - 220
     - 220
     -
     - 16,975
     - 16,605
   * - sent map or record
     - 514
     - 2
     - 2
     -
     - 43,831
     - 3,376
   * - slot control, tone carried
     - 96
     - 88
     - 88
     - 8
     - 4,763
     - 4,521
   * - slot control, tone count, valid bits, gates
     - 90
     - 49
     - 74
     -
     - 6,440
     - 5,592
   * - tracker, accumulator carried
     - 208
     - 208
     - 208
     -
     - 10,190
     - 10,190
   * - tracker, control carried
     - 104
     - 99
     - 99
     - 5
     - 5,094
     - 4,961
   * - tracker, ring access
     - 18
     - 18
     - 18
     -
     - 3,386
     - 3,358
   * - tracker, rules, issue, stream
     - 174
     - 134
     - 134
     - 40
     - 22,161
     - 15,394
   * - link
     - 86
     - 86
     - 86
     -
     - 10,245
     - 8,666
   * - normalizer and squares
     - 307
     - 307
     - 307
     -
     - 37,370
     - 37,587
   * - ring node
     - 185
     - 185
     - 185
     -
     - 14,968
     - 14,855
   * - port registers, lane 1 delay, projector datapath
     - 604
     - 604
     - 604
     -
     - 69,412
     - 69,118
   * - partition
     - 4,016
     - 3,288
     - 3,313
     - 175
     - 346,180
     - 283,651

Apart from A5's row, the removed flops match the planned set row by row.

Slot phase claim
----------------

Before the phase was set, ``phase_lane_0`` toggled on every edge and each
lane could sample in its half of the cycles. When lane 0 claimed the phase
with ``phase_lane_0`` at 0, lane 1 could sample in the same cycle, so an
off-cadence sync on lane 1 aligned it there too and both lanes started a
slot in one cycle (S21). Separate lane pipelines hid this. The shared stages
would merge the two slots. Before the phase is set a lane now takes a sync
only through its own claim, and ``lane_slot_starts_apart`` asserts that the
lanes' slot starts never share a cycle. Nothing changes at the ports while
the lanes keep the cadence.

The partition bench ``feedline_phase_tb`` drives the partition through its
ports alone, in four runs (``+lead=0|1 +parity=0|1``), with each lane
claiming first at either value of ``phase_lane_0``. It checks every shift
update on ``fb_`` against the schedule for about 1,100 cycles after the
claim. Only the run in which lane 0 claims at parity 0 reaches the fault.
On the RTL before the fix that run failed on the projector's assertion, and
with assertions off it failed at the ports::

   error run: run lead=0,parity=0 of feedline_phase_tb does not pass: %Error: projector_datapath.sv:192: Assertion failed in feedline_phase_tb.dut.u_projector.lanes_apart
   ERROR edge 313: update lane 1 tone 1 shift 0, expected lane 0 tone 0 shift 0
   ERROR edge 314: fb_valid 1, expected 0

With the gating taken out of the fixed RTL, the new assertion fires first.
All four runs pass after the fix. The sign-off command runs an extra bench
for coverage and mutants only, so the partition bench is exercised there.

The fix was measured alone on area-d's RTL. It added 100 cells and 564 µm²
at the floorplan (356,406 µm²), which is more than its two AND terms and a
port, so most of it is the spread of synthesis. It was not traced cell by
cell.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - stage
   * - ``lanes_apart_sums``
     - ``demodulator``
     - cycle 0, scale and add, ``sums``
   * - ``lanes_apart_difference``
     - ``demodulator``
     - cycle 1, ``d``
   * - ``lanes_apart_rules``
     - ``tracker_datapath``
     - cycle 2, period-end rules and sent record
   * - ``lanes_apart_clamp``
     - ``tracker_datapath``
     - cycle 10, ``shift``, ``clamp_11``, cycle-11 flags
   * - ``lanes_apart_accumulate``
     - ``tracker_datapath``
     - cycle 11, accumulate, ``up_shift``
   * - ``lanes_apart_issue``
     - ``tracker_datapath``
     - cycle 12, issue compare, push clamp, stage-13 fields
   * - ``lane_slot_starts_apart``
     - ``feedline``
     - slot start of both lanes

Each of the first six asserts that the two lanes' valid bits for its stage
are never set together. The shared gates open on exactly the OR of those
bits, and the lanes' own assertions already check the valid chains against
their gates, so no gate assertion was added in the shared modules.

Verification
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition design and bench, after each step
     - PASS, 15 of 15
   * - partition coverage
     - PASS, lines 753 of 753, branches 311 of 311
   * - partition mutants, all
     - 30 of 30 caught, 2 proved equivalent, 4 set aside (SRAM idle pins)
   * - partition mutants, control
     - 19 of 20 caught, 1 set aside
   * - top design and bench
     - PASS, 16 of 16
   * - bench figures, both levels
     - tone_refresh_khz 302.8, retune latency 18 cycles, 24 contended

Eleven of the drawn mutants fall in the new modules, and all are caught. The
survivor among the control mutants is the reset of ``u_link.fb_lane``, a
register in unchanged code that is loaded on every edge. Lint with all
warnings elaborates the partition at LANES = 1 and 2 with no new warning in
the changed files.

Failed or not checked
---------------------

- Timing was taken only to placement, before repair. Clock tree synthesis,
  routing, sign-off timing, gate-level simulation and equivalence were not
  run. The clk group's setup WNS at placement went from -0.224 ns to
  -0.469 ns, and the path into the shared ``sums`` (-0.26 ns) is new.
  Whether repair closes these paths is not known.
- The middle-band region moved the worst ``db_3`` endpoint from -0.44 to
  -0.31 ns but the worst clk endpoint, a ``scan_out`` port, from -0.437 to
  -0.469 ns.
- The steps of area-e were measured without the slot phase fix, and the fix
  alone on area-d's RTL. The floorplan of the two together was not measured
  in this run.
- LANES = 1 was only elaborated, not simulated.
- A5, A7 and A9 were not attempted.
