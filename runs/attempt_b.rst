Shared projector datapath
=========================

The partition's starting utilization was 67.1% against the specification's
62%. The two lanes each had a projector with two 16 by 16 multipliers, a dot
product, a normalization, a 16 by 9 multiply and a shift. Every arithmetic
register of the projector is read only in the cycle after it is loaded, and a
lane loads it at most every other cycle. Lane 1 already runs one cycle behind
lane 0, so one pipeline can serve both lanes in alternate cycles.

Change
------

``projector_datapath`` holds the arithmetic once per partition, from ΔM to the
negated and saturated shift. ΔM and the D̄ operand are loaded through one select
from the lanes' mean, previous mean and D̄ (review finding S18), so both
multiplier inputs come from local registers. K is selected from the lanes'
carried KM and KE into the stage that feeds the K multiply. The selects follow
lane 1's period-end valid bits, and each stage's clock gate opens on either
lane's valid bit. ``lane_projector`` keeps KM and KE carried to cycle 7 and the
lane's ``shift`` register.

Sharing is exact only if the lanes' slots never fall in the same cycle, so the
partition now has one slot phase (S17). The first lane to take a sync after
the reset sweep sets it, lane 0 winning a tie, and lane 1 samples one cycle
after lane 0 from then on. A sample off the lane's slots is ignored with its
sync. An assertion checks that lane 1 samples exactly one cycle after lane 0
once both are aligned, another that no shared stage holds both lanes' period
ends, and a third at the ports that each lane's ``iq_valid`` is never high in
two consecutive cycles (S19).

Latency, throughput and the ports are unchanged. The bench passes every run
at both levels with the same figures (tone_refresh_khz 302.8,
retune_latency_cycles 18, lane 0 at 17 cycles).

Figures
-------

Synthesis and layout of the partition at the slow corner, with the flow at
four threads. Before is the development build of the signed-off RTL. Slack at
placement is before any timing repair, and with estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - shared projector
   * - cells (synthesis)
     - 25,455
     - 21,157
   * - flops
     - 4,545
     - 4,159
   * - cell area (µm², SRAMs aside)
     - 423,432
     - 366,527
   * - starting utilization (floorplan)
     - 67.1%
     - 63.2%
   * - utilization after placement
     - 74%
     - 70%
   * - setup WNS at placement (ns)
     - -0.338
     - -0.193
   * - setup TNS at placement (ns)
     - -1.391
     - -2.136

With hierarchy kept, the projector's share fell from 124.7k µm² (two
``lane_projector`` of 27.4k µm² and four multipliers of about 17.5k µm²) to
68.1k µm² (``projector_datapath`` with 27.8k µm² of its own and two multipliers
of about 17.3k µm², and two ``lane_projector`` of 2.8k µm²). The flat
synthesis saves 56,900 µm², close to the review's corrected estimate of
55,900 µm². The floorplan still needs 17,300 µm² less to reach 62%.

Timing
------

The worst path at placement is new. It runs from lane 1's history read
register across the partition to the shared ΔM register, through the select,
the 17-bit difference and the saturation. Fifteen of the sixteen bits of
``delta_i`` miss, by up to 0.19 ns, and about 2 ns of the path is repeaters and
route. ``delta_q`` is met with 0.73 ns. The paths that
the review asked about are met before repair:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack at placement (ns)
   * - ``u_projector.delta_i`` (ΔM, I)
     - -0.193
   * - ``u_projector.gradient_i`` (D̄ operand)
     - +2.90
   * - ``u_projector.u_product_i.low_stage1`` (stage 1)
     - +0.48
   * - ``u_projector.u_product_i.a_stage1``
     - +4.72
   * - ``u_projector.scaled`` (K multiply)
     - +0.45
   * - lane 0 and lane 1 ``u_projector.shift`` (return)
     - +0.75
   * - lane 0 ``acc_12``
     - +0.49
   * - lane 1 ``acc_12``
     - +0.52

Before the change the worst path at placement was lane 1's stage-1 product
from the gradient read register (-0.338 ns), which closed at sign-off after
repair.

Tests
-----

The run ``cadence`` puts a valid and sync off the cadence, with the slots on
either side blank, on one lane of each partition just before the period-end
window of period 1. It does this twice, once after power-on and once after a
core reset, so that every lane is faulted once, as the lane that set the phase
and as the lane that follows it. In partitions 1 and 3 lane 0 is silent for
the first frame after power-on, so that lane 1 sets the phase. The faulted
lane is not compared from the fault on, and the other lane must match the
model. On a copy of the RTL with a slot phase per lane, as before the change,
the slot assertion fails at the first fault:

.. code-block:: text

   [107919000] %Error: feedline.sv:358: Assertion failed in tracker_tb.dut.u_feedline_0.g_lane_slots.lane_slots_one_apart: 'assert' failed.

With the assertions left out, the same copy gives 322 stream mismatches on
lanes that were not faulted (the first printed are on lane 0 of partitions 0
and 1), and two of the run's checks that every such lane sent a delta fail.
The port assertion fails once on a copy of the bench that leaves the slots
beside the fault valid:

.. code-block:: text

   [107906000] %Error: feedline.sv:353: Assertion failed in tracker_tb.dut.u_feedline_0.g_cadence[1].iq_valid_alternates: 'assert' failed.

Open
----

- The bench now has thirteen runs, and sign-off allows twelve. The design
  check fails on that count alone, at both levels, while all thirteen runs
  pass.
- The ΔM path misses at placement. Repair after clock tree synthesis and
  routing was not run, nor was any other stage after placement, so the
  sign-off slack is not known.
- Coverage, mutants and gate-level simulation were not run. The select and
  gate-enable mutants depend on period ends of both lanes in one frame, which
  the workload provides, but this was not measured.
- LANES = 1 was only elaborated and linted with the simulator, not
  synthesized.
- The change alone leaves the starting utilization at 63.2%.
