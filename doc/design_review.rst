Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it by hand and ran nothing. Findings R1 to R16 come from that review and S1 to
S5 from a second reading of the plan. S6 to S10 are faults found in later work
and the changes to the plan that fixed them. S11 to S16 come from a review of
those changes by a reader who had no part in them and had only the
requirements and the documents. S17 to S20 come from an independent review of
the projector datapath that the two lanes of a partition share. S21 to S23
come from an independent review of the change that recomputes the sent
record and shares the lanes' demodulator and tracker logic. P1 to P7 come
from an independent review of the PAUSE change of release 1.3 (the
interface change, the RTL change and the gate-level patch on the spare
pool), by a reader who had no part in it and had the change's requirement,
its plan, the RTL and the documents. Every fix below is part of the chapter
Specification. Bench runs are named
``tracker_tb +test=NAME``. G1 to G6 come from an independent review of the
plan of the 165 MHz grade (chapter Physical design, section 165 MHz grade)
by a reader who had no part in it and had the specification's targets and
the chapter. For them, the fix column gives the change that was made or,
where the review's proposal was not taken, what stands instead and why.
W1 to W6 come from an independent review of the grade's power recovery of
release 1.5 (chapter Specification, SRAM accesses at 165 MHz, and chapter
Physical design, Power of the grade), by a reader who had no part in it and
had the specification, the interface chapter and the power chapter, and who
ran the bench's twelve runs on both sources with a port trace. W7 to W9 come from a second such review of the late gradient read that
followed it, which added a run of its own to a copy of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An issued delta was subtracted from ACC and then measured again. A step
       of +3 with threshold 2 made the tone swing ±3 every period.
     - serious
     - The delta is not subtracted. The tone is outstanding until the delta
       has left the port and a whole period has followed, and those period
       ends store nothing.
     - tracking (one step gives one delta, drift), backpressure
       (retune_ready low for several periods)
   * - R2
     - Both lanes met the shared normalizer in one cycle and one request was
       lost.
     - serious
     - Lane 1 runs one cycle behind lane 0, and each lane writes back in its
       own write cycle.
     - assertion on the normalizer input, tracking (both lanes end periods
       together)
   * - R3
     - At N = 8 all 2,048 tones passed the threshold in one frame, and the
       same tones lost the port every period.
     - serious
     - A tone that finds its queue full retries in its slot every frame, so
       tones are served in slot order and none starves. A queue entry is freed
       when its request leaves the lane, and the sent record waits in a sent
       map for the tone's next slot (S10), so the retune port is busy in all
       but one cycle and the 2,048 deltas leave within 2,049 cycles.
     - tracking (common-mode shift at N = 8), backpressure
   * - R4
     - The gradient average restarted from zero, so the loop gain was 2^k for
       the first periods after reset, an N change or a Δf write.
     - serious
     - A tone starts unseeded and its first whole period loads D̄ with D
       without projecting.
     - modes (first delta after reset, N change and DF write equals the
       model's)
   * - R5
     - The third multiply took a fixed 16-bit slice of the 33-bit dot product
       and wrapped.
     - serious
     - The dot product is normalized and K carries an exponent.
     - tracking (tones 20 dB apart), reference model
   * - R6
     - The sequencer had no link to the synthesizer's modulation phase, so
       rst_n alone could flip the sign of D.
     - serious
     - The sequencer commands every step on ``mod_`` and restarts the
       schedule with the synthesizer.
     - resets (rst_n alone in mid-traffic), modes (N changed in mid-run)
   * - R7
     - The frame buffer was never cleared and streamed random data after
       power-up.
     - serious
     - The reset sweep clears it and ``pkt_valid`` stays low until the sweep
       ends.
     - resets (pkt_data from the first beat), netlist runs from random and
       all-ones starts
   * - R8
     - Clock gates closed at the frame end on tones still in the pipeline.
     - serious
     - Gate enables come from the valid bits of the stages behind them.
     - latency (tone 255 of a lane), assertion on the clock gates
   * - R9
     - Write-backs were scheduled before their data existed.
     - serious
     - Each SRAM has its own fixed odd write delay, and fields are carried
       until then.
     - workload and tracking against the model over many periods
   * - R10
     - With 4,700 reset flops per partition the outline did not hold two lanes
       at 62%.
     - serious
     - The outline of 7 mm² is binding. Flops are reduced first, and LANES or
       a listed utilization miss is chosen at RTL freeze from measured area.
       At RTL freeze two lanes were kept: the partition starts at 67.1%
       against 62%, listed as open.
     - first synthesis record, run fl-2, floorplan check (utilization and
       outline)
   * - R11
     - The 60 µm bus channel had fewer tracks than nets over
       ``u_feedline_3``.
     - serious
     - Retune requests cross in narrow beats, shift updates at 16 bits, and
       the channel height comes from a track table at 70% or less (see S6).
     - track table in Physical design, global-route overflow at the top's
       placement
   * - R12
     - Horizontal TopMetal2 could not reach the top's Metal1 rails.
     - serious
     - The top's channels and east end get Metal4 and TopMetal1 straps under
       TopMetal2.
     - power grid check of the top's sign-off, supply check in CI
   * - R13
     - The cell ceilings were stated unclearly.
     - minor
     - The budget states the setting and the factor of 1.5.
     - size check of the sign-off at each level
   * - R14
     - The host port accepted requests while the core was in reset.
     - minor
     - A busy flag refuses requests during the core reset and the sweep.
     - resets, ring
   * - R15
     - Rounded sample scaling overflowed a half sum at N = 64.
     - minor
     - Scaled samples are truncated.
     - tracking (full-scale IQ at N = 64)
   * - R16
     - A tiny gradient gave a huge shift on an empty tone.
     - minor
     - K is zero below a floor on \|D̄\|², and no delta is issued while K is
       zero.
     - tracking (zero-amplitude tone)
   * - S1
     - K fell to zero at the period end that issued a delta. The accepted
       period added nothing, stored the new mean, and the same delta was sent
       again and again.
     - serious
     - While the stored K is zero the history word is kept and the acceptance
       moves to the next period, and a delta is issued only with K nonzero.
     - review
   * - S2
     - A clamp on the measured shift cut the return step of a retune, and the
       lost part was issued again later.
     - serious
     - The clamp applies to the issued delta, and ACC takes the full return
       step.
     - review
   * - S3
     - An N change or a DF write after a retune reseeded the tone, lost the
       mean needed for the return step, and issued the delta a second time.
     - serious
     - A reseed takes the unmeasured delta off ACC once, recorded by the CAN
       bit.
     - review, modes
   * - S4
     - A period accepted after a retune could still hold samples from before
       it, because the synthesizer and channelizer take several frames.
     - serious
     - The sent delta is recorded in the tone's first slot after the handshake,
       and the accepted period is the first that starts at least LATENCY after
       that slot's sample, so it never holds a sample from before the retune.
     - review
   * - S5
     - After a retune the streamed value showed the return step as a shift
       of the opposite sign.
     - serious
     - The streamed value is the resonance's shift over the period, and the
       delta is added back at the accepted period.
     - review
   * - S6
     - The first track table of the bus channel counted 321 nets over
       ``u_feedline_3`` against 286 Metal3 and Metal5 tracks of a 60 µm
       channel (112%).
     - serious
     - Retune requests cross in three 12-bit beats, the scan chains run
       through the plain channels between the partitions, and the bus channel
       is 70 µm high.
     - track table in Physical design, global-route overflow of the first
       top placement
   * - S7
     - The normalizer's exponent was one short, so K was half of
       DF / \|D̄\|² and the loop gain was one half.
     - serious
     - ``KE = lzQ - lzF + 17``.
     - tracking against the model
   * - S8
     - With K_FLOOR = 0 a zero gradient was divided by zero.
     - serious
     - K is zero when \|D̄\|² is 0.
     - tracking (zero-amplitude tone)
   * - S9
     - An accepted period with K zero set the tone IDLE, and a retry could
       send the same delta again.
     - serious
     - The tone stays SENT and the acceptance moves to the next epoch.
     - review
   * - S10
     - A queue of four entries, each held until the tone's next slot, let a
       lane issue only four deltas a frame, so a common-mode shift at N = 8
       took 64 frames.
     - serious
     - A request queue of two entries, an in-flight FIFO of eight tones and a
       sent map per lane.
     - tracking (common-mode shift at N = 8, each delta within 4 frames of
       its first offer)
   * - S11
     - A DF read waits up to two frames for its slot. ring_rst_n alone during
       that wait let the host send a write, and the core answered the write
       with the old read's data and never executed the write.
     - serious
     - The core finishes an access whose request level fell during it but
       does not answer it, so the next request gets its own response.
     - resets (ring_rst_n during a DF access, then a write and its readback)
   * - S12
     - The channel's track table counted 340 Metal3 and Metal5 tracks over
       u_feedline_3, but the via stacks of the TopMetal2 pair over the channel
       block about 47 of them, which puts 222 nets at 76% of the free tracks.
     - minor
     - The track count leaves out every Metal3 and Metal5 track that a
       supply wire or via touches over the partitions. The channel was
       widened to 82.18 um and keeps rows only in its lower eight, which
       leaves 331 free tracks for 219 nets (66%).
     - placement track check, floorplan check and its bad case
   * - S13
     - When both lanes end a period on their last slot of a frame, lane 1's
       request waits for lane 0's three beats and reaches the port after 20
       cycles, the whole budget.
     - minor
     - The latency limit holds without contention, and the sibling lane's
       request is contention. The specification bounds the contended cases:
       20 cycles for both lanes of a partition and 24 for both lanes of
       every partition in the same slot.
     - latency (every lane alone, both lanes of one partition, and all eight
       lanes at once, each against its bound)
   * - S14
     - The record delay D_REC = 1 did not follow from the pipeline as the
       documents state it. Recording one slot later would change the
       acceptance epoch when a period starts within that slot's latency.
     - minor
     - The model records at exactly D_REC = 1. A sample captured at the
       handshake edge is recorded one frame later.
     - epoch (deltas taken at the edge that captures the tone's sample and
       at the edge before, where the two records give different epochs)
   * - S15
     - A CLAMP write while a delta was outstanding made the accepted period
       and a cancellation recompute the delta with the new clamp, so ACC and
       the streamed value were off by the difference.
     - minor
     - The usage rule could not be followed, because the host cannot see an
       outstanding delta. It is replaced by the outcome of a CLAMP write at
       any time, in the chapter Interface. An accepted period streams the
       difference once and ACC is right. A cancellation leaves the
       difference in ACC. An exact cancellation would need the issued delta
       kept for each tone, and the history word has no bit left for it.
     - review (CLAMP written while deltas are outstanding, and around
       issues, and CLAMP lowered below and raised above an outstanding
       delta that a DF write then cancels)
   * - S16
     - The documents stated the host port's ready after rst_n, the third
       multiply's pipeline and the outline arithmetic in ways that disagreed
       with each other.
     - minor
     - Corrected: 800 cycles after the synchronizer's release (the 802nd clk
       edge after ``rst_n`` rises at the port), a one-cycle 16 by 9 multiply,
       5,910 µm for the estimated strip.
     - documents
   * - S17
     - Each lane took its slot phase from its own sync. One valid and sync
       off the cadence on lane 1 moved lane 1's slots onto lane 0's cycles
       until its next regular sync. In a period-end window both lanes then
       used the shared projector stages in the same cycles, and lane 0's
       accumulator took lane 1's shift.
     - serious
     - One slot phase per partition, set by the first lane to align (lane 0
       if both align in one cycle), with lane 1 one cycle after lane 0. After
       that a sample off the lane's slots is ignored with its sync, so only
       that lane's results suffer and the other lane is unaffected. A change
       of cadence needs a core reset.
     - tracking (a fault on each lane of every partition, in turn as the lane
       that set the phase and as the lane that follows it, and lane 1
       setting the phase while lane 0 is silent)
   * - S18
     - The lane select and up to 500 µm of route sat in front of the stage-1
       multiplier, whose partial product already uses most of the period.
     - serious
     - ΔM is computed in the shared unit. Its register and the D̄ operand
       register are loaded through one select from the lanes' mean, previous
       mean and D̄, so both multiplier inputs come from local registers.
     - trial layout (the path into ΔM is the new worst path at placement,
       before repair)
   * - S19
     - The proposed port check required iq_valid to be equal on both lanes
       and failed on a blanked sample, which the interface allows. It did not
       check the phase of the lanes' slots, on which the sharing depends.
     - minor
     - Once both lanes are aligned, an assertion checks that lane 1 samples
       exactly one cycle after lane 0. At the ports only the alternation of
       each lane's iq_valid is asserted.
     - assertions in the partition, tracking (blank slots beside each fault),
       and the slot assertion seen to fail on a copy of the RTL with a slot
       phase per lane
   * - S20
     - The area estimate counted six multiplier clock gates twice.
     - minor
     - Corrected to a net saving of about 53,900 µm² before and 55,900 µm²
       after S18. Synthesis gives 56,900 µm², and the starting utilization
       is 63.2%, still above 62%.
     - trial synthesis and floorplan
   * - S21
     - The sharing assumed that the lanes' slots never start in the same
       cycle. Before the phase was set, lane 1 could sample in the cycle in
       which lane 0 claimed it with ``phase_lane_0`` at 0, so one valid and
       sync off the cadence on lane 1 aligned it in that cycle as well. Both
       lanes then started a slot together, and a shared stage would feed
       lane 1's sample and sums into lane 0's first sum. The specification
       says that such a sync is ignored.
     - moderate
     - Before the phase is set, a lane takes a sync only by setting the phase
       itself. Nothing changes at the ports while the lanes keep the
       cadence.
     - partition bench ``feedline_phase_tb`` (four runs, each lane claiming
       first at either phase, failing on the RTL before the fix), and the
       assertion that the lanes' slot starts never share a cycle
   * - S22
     - A single valid chain for both lanes (A5) would derive each stage's
       lane from the slot phase and the stage's parity. At stage 0 that
       rule names the wrong lane in the claim cycle, whichever lane claims,
       so the claimant's first sample would be built from the other lane's
       inputs.
     - minor
     - A5 was not taken. Every shared stage selects the lane from lane 1's
       own valid bit for that stage.
     - the lane-apart assertions of every shared stage, partition bench
       ``feedline_phase_tb``
   * - S23
     - The register table of the planned change counted the shared gradient
       average (A7), which was held in reserve, and so gave 3,256 flops where
       the planned set has 3,288.
     - minor
     - Corrected. The table of the record Demodulator and tracker logic
       shared by the lanes gives the planned set and the 3,313 flops of the
       RTL, whose valid chains stay per lane.
     - documents
   * - P1
     - The PAUSE register of the metal-only fix is on no scan chain and is
       clocked in shift, where its load enable follows the shifted ring node
       registers. A pattern generator that models it as unknown at capture
       could not test the issue compare of cycle 12 (magnitude, THRESHOLD
       compare, clamp of the pushed delta), since every such fault is seen
       only through the gated issue_ok_11, and the unknown would be captured
       into the queue, link and ``state_13`` registers.
     - serious
     - PAUSE holds no request while ``test_mode`` is 1, in the RTL and in the
       fix (a buf_4 on the port, a nor2 and an inv of cluster 20). The
       chapter Integration states what scan leaves untested (the PAUSE
       register, its mux and inputs) and what the production test adds.
     - equivalence of the fixed netlist with the patched RTL, and the
       derivation's check that with ``test_mode`` at 1 only the read-back
       differs from release 1.2 (``scripts/derive_fix.py``)
   * - P2
     - The plan named no net for the read-back select. Without the state term
       or the write term a THRESHOLD write while paused would answer with
       bit 16 set, or ``data[16]`` would differ from the RTL in RECEIVE.
     - minor
     - The select is found by its function, EXECUTE, not a write and offset
       0x000, among the ECO database's nets (``_06067_``), and the fixed
       netlist is proved equal to the patched RTL.
     - sign-off equiv and rtl of ``feedline_fix``,
       ``make fix-equivalence-feedline``, PAUSE read-back checks of the
       patched bench
   * - P3
     - The host cannot tell when the paused partition's queued deltas have
       left the retune port: up to nine can leave after the write's response,
       and none while ``retune_ready`` is low.
     - minor
     - The chapter Interface states that requests taken before the write are
       sent and counted as before, and that the host waits for RETUNES of
       node 0 to stop before it relies on the pause.
     - patched bench: deltas in flight at the PAUSE write drain and are
       accepted
   * - P4
     - At the end of a pause with many tones ready, most find their queue
       full and issue one to three frames later, not in their next slot.
     - minor
     - The chapter Interface says that a tone issues in its next slot in
       which its lane's queue has room, the queue-full retry of every tone.
     - patched bench: a step during the pause issues after PAUSE returns to
       0, and every tone keeps tracking
   * - P5
     - The locked bench and model cannot express PAUSE.
     - minor
     - The model and the bench are patched in a copy, with the new checks in
       existing runs, and the patched bench runs on the patched RTL and on
       the fixed netlists; the locked bench passes on the patched RTL.
     - sign-off bench and gatesim of ``feedline_fix`` and ``tracker_fix``
   * - P6
     - PAUSE shares its write with THRESHOLD, so a pause written as
       0x0001_0000 also sets THRESHOLD to 0, and a ring reset cut into the
       write that clears PAUSE leaves the host unsure of it.
     - minor
     - The chapter Interface gives the host a read-modify-write of THRESHOLD
       and a read-back of THRESHOLD after a ring reset.
     - patched bench: read-back and reset value of PAUSE
   * - P7
     - The spare check refuses a spare that drives a design net, so it would
       refuse the fixed database, and without it nothing checks which spares
       were taken.
     - minor
     - The check reads the fix file and counts the fixed database against
       its ECO database: the pool less exactly the spares taken, each
       connected as the fix says, no other connected.
     - ``make check-spares-feedline_fix``, refusing case
       ``make check-spares-refuses-bad-fix``
   * - G1
     - The widened pairs move the block's supply pins, which are the
       TopMetal2 straps. Each VSS strap goes from y 36.78 to 46.78 µm
       (+ 60k µm) to 28.78 to 42.78 µm. A chip join drawn to the released
       pin at x = 0 or 5,916 µm, where the chapter Integration asks the chip
       to feed it, then ends 1.0 µm from the new VDD strap at 47.78 µm,
       against the 2 µm spacing of TopMetal2 and the 5 µm of TM2.bR, at both
       ends of all 18 pairs. The grade does not drop into the released slot
       that the chapter claims for it.
     - serious
     - The pairs keep their released shapes at both ends of the strip and
       across the east end. Over the partitions each strap grows by 4 µm away
       from its partner (VSS downward, VDD upward), so the 5 µm inside a pair
       stays everywhere and a join drawn to the released shape lies on its
       own strap. Sign-off feeds the released centres.
     - own TopMetal2 spacing check on ``tracker_165``; sign-off's DRC, grid and
       IR of ``tracker_165`` in run rel-14
   * - G2
     - The pad step moves an SRAM that its tap leaves late to the tap whose
       own arrival lies 0.1 ns before the SRAM's aim. The SRAM's buffer and
       repeaters follow that tap, 2 to 5 stages of ``sg13g2_buf_8`` at about
       0.16 ns each (56 fF a stage, slow corner) for 500 to 1,150 µm of
       wire, so it is a later tap, not an earlier one. An SRAM at 0.93 ns
       with 700 µm of wire (three stages, 0.48 ns) ends at
       1.02 - 0.38 = 0.64 ns, and the pads, which only delay an early SRAM,
       add nothing. Every SRAM that takes the step ends at about 0.3 to
       0.8 ns.
     - serious
     - Taken: a late SRAM moves to the nearest tap that gives it an arrival
       0.05 to 0.2 ns earlier at the SRAM pin, counting the buffers and wire
       behind the tap, and goes back if the wire leaves it late again. The
       repeaters stay with the SRAM's wire.
     - own check ``sram-advance-feedline_165`` on the routed partition (runs
       g165-3 to g165-5 and rel-14), which refuses release 1.2's partition
   * - G3
     - No own check runs on the grade. ``make layout-checks`` and CI run
       them on the released, ECO and fixed databases but not on
       ``feedline_165`` and ``tracker_165``, and no target calls the SRAM
       advance check. TM2.bR on the new 14 µm straps, which the
       specification asks the project to measure and the chapter says is
       measured, the clock slew of 135 ps at the slow corner, the 62% start,
       scan shift through every chain, the SRAM advance and the flat timing
       of both levels (rst_n, IQ hold, links) are therefore not checked.
     - serious
     - Taken: ``make layout-checks`` runs floorplan and utilization, spares,
       pin order, TopMetal2 spacing, clock slew, flat timing, scan shift,
       the four-state reset, banned cells, equivalence and the SRAM advance
       on both grade databases, each in a make of the grade so that its
       kit, constraints, sources and partition views are the grade's. CI
       runs the floorplan, spare, scan, flow gate, early sign-off,
       equivalence and advance checks of the grade.
     - ``make layout-checks`` in run rel-14, and CI
   * - G4
     - Synthesized against its constraints, the partition filled 62.2% of
       the core at the floorplan (limit 62%). The grade now synthesizes it
       for area at a single period of 6.060 ns, which replaces the
       constraints' clock, port delays and exceptions, and counts 61.9% on
       that netlist, while the layout still repairs the same register paths
       to 6.060 - 0.2 - 0.1 = 5.760 ns with cells that the count leaves out.
       The chapter's estimate for these paths (-0.26 to 0.00 ns before
       repair), the grade's main risk, assumed synthesis with the
       constraints' clock in view.
     - serious
     - Not taken. The start is counted on the netlist that the floorplan holds,
       as the chapter Sizes defines it, and that netlist is synthesized for
       area at the grade's period. Synthesized against the constraints' port
       budgets the partition fills 62.2%, and the README lists that as a
       weakness. The flop count and the carried fields are the RTL's, which
       the grade does not change.
     - own floorplan check on ``feedline_165`` (61.9%, run g165-2 on); the
       register paths by sign-off's timing of ``feedline_165`` in run rel-14
   * - G5
     - The top picks each frame buffer SRAM's tap by the arrival at the
       tap's driver, 0.3 ns before the earliest read register, but the SRAM
       is clocked through an ``sg13g2_buf_8`` and its wire after that point,
       0.13 ns at 10 fF and 0.19 ns at 100 fF at the slow corner. The SRAM is
       then about 0.1 ns ahead (0.06 to 0.22 ns), outside 0.3 ± 0.1 ns, and
       the read gains about 0.55 ns over the released clocking instead of
       0.73 ns. The read keeps positive slack, but nothing reports the
       advance at the SRAM pin.
     - minor
     - Taken: the aim moves by the error at the SRAM pin over up to four
       tries, and the top reports each frame buffer SRAM's advance on its
       earliest read register after the tree and after routing.
     - own check ``sram-advance-tracker_165`` (0.3 ± 0.1 ns) in run rel-14;
       sign-off's timing of the frame buffer reads
   * - G6
     - The reach of the spare pool rests on 96% of the partition's register
       inputs keeping 1.25 ns of setup at 155 MHz (run rel-11). The period's
       0.391 ns and the kit's capacitance on the lane paths (0.10 to
       0.13 ns, run co-p) leave them about 0.75 ns. A fix of two stages
       (0.5 ns) through the XOR of a cluster 200 µm away (0.48 ns) then
       misses by 0.23 ns, and one through a drive-2 spare 200 µm away
       (0.28 ns) by 0.03 ns.
     - minor
     - As proposed: no change to the pool, and the chapter Physical design,
       165 MHz grade, gives the reach at 165 MHz.
     - none; stated in the chapter
   * - W1
     - Sign-off's power weights each SRAM state by the probabilities of
       A_MEN, A_WEN and A_REN taken as independent. On the workload, lane 0's
       SRAMs were never read and written in one cycle, so the timer charged
       46.4, 13.9 and 14.5 pJ a cycle to the sums, gradient and history SRAMs
       where their accesses draw 56.6, 26.7 and 27.5 pJ. The partition was
       then 50.8 mW by sign-off and about 62.6 mW counted access by access,
       over its 57.5 mW share.
     - serious
     - Both figures are given in the chapter Physical design, Power of the
       grade, the per-access one from the workload's states counted at every
       clock edge (own target ``sram-energy``), and the gradient SRAM's read
       outside period ends was taken out (late read). The partition is
       45.1 mW by sign-off and 53.9 mW counted access by access. The basis
       of the chip's 260 mW share is the chip's to confirm.
     - sign-off power of ``feedline_165`` and ``tracker_165`` and
       ``sram-energy`` in run rel-15
   * - W2
     - Nothing checked the claim that the ports are the same as at 155 MHz
       cycle for cycle. The testbench takes handshake edges from the ports
       and accepts streamed values in a window, so a delta a frame late could
       pass.
     - serious
     - Own check ``check-port-trace``: the twelve runs on the PAUSE-fixed
       sources and on the grade's, every output and handshake input of the
       top at every clk edge, compared edge by edge, in CI, with a bad copy
       that delays the retune port by a cycle (``check-port-trace-refuses-bad``).
     - ``check-port-trace`` in CI and run rel-15: identical in 12 of 12 runs
   * - W3
     - The specification said the read registers load at the edge after a
       sample cycle, where they load at the second edge, which its own table
       gives.
     - minor
     - Reworded.
     - workload, latency
   * - W4
     - "Written only when it changes" was not exact: every period end writes
       the history word, also where it does not change.
     - minor
     - Reworded: at every period end, and otherwise only when a record or an
       issue changes it.
     - review, epoch
   * - W5
     - The power chapter's figures: 56.6 pJ for 56.5 pJ, the history estimate
       of 10.6 mW where its own basis gives 10.7 mW, a write rate that left
       out the reset sweep (0.045 measured), a column that added up to 50.77.
     - minor
     - Corrected.
     - none; figures of the chapter
   * - W6
     - The specification said a sync out of step ignores the next eight
       sample slots, where the slot of the sync itself is dropped with the
       seven after it.
     - minor
     - Reworded.
     - review
   * - W7
     - A ring DF write that late reads hold back (tones 35 and 36 in cycle 3)
       landed after the early read of its tone's period end (tone 38, edge
       98701 against 98697 at 155 MHz). That period end projected with the
       old D̄ and K instead of reseeding, ACC rose by 200 and the streamed
       value of tone 38 differed for 16 frames. The interface chapter allows
       both orders of a DF write and a write-back, so the bench's model
       accepts either.
     - serious
     - Not removed: the specification states it as the second exception
       to the grade's sameness with 155 MHz, with the outcome, which is one
       of the two that the interface chapter gives. Feeding a waiting write
       into any read of its tone, as proposed, was not done in this release.
     - none of the testbench's runs; the review's own run showed it, and
       ``check-port-trace`` does not reach it
   * - W8
     - The power chapter's sum of the estimates left out the gradient change
       (20.8 mW in all, 49.2 mW a partition), and a column added up to 45.00.
     - minor
     - Corrected.
     - none; figures of the chapter
   * - W9
     - The specification explained the DF write's hold only by the slot's own
       SEEDED bit, not by the single port in the late read's cycle 3 or by
       the order that results (W7).
     - minor
     - Reworded.
     - none
