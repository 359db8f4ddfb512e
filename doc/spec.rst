Specification
=============

The tracker closes the tone-tracking loop of a four-feedline kinetic-inductance
camera readout. It sits between the channelizer, which delivers one IQ sample
per tone per frame, and the tone synthesizer. Each feedline carries 512 tones
in two lanes of 256. On the tracker's command the synthesizer steps every tone
between +Δf and -Δf once per modulation period of N samples (N even, 8 to 64).
From the IQ response to that modulation the tracker estimates how far each
resonance has moved, accumulates the shift, and sends the synthesizer a retune
delta once the accumulated shift passes a threshold. It also streams the latest
shift of all 2,048 tones to the packetizer.

A frame is one round of 256 samples on a lane, one sample every two cycles, so
a frame lasts 512 cycles. At 155 MHz every tone is sampled and its shift
streamed at 155 MHz / 512 = 302.7 kHz, with no idle cycle on the lanes or on
the packetizer stream.

Levels and units
----------------

The block has two levels. The top level ``tracker`` contains four instances of
the hardened partition ``feedline``, ``u_feedline_0`` (west) to
``u_feedline_3`` (east), and the shared logic.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Function
   * - feedline
     - lane (two)
     - Slot control, the gradient average, the values carried between stages
       and the retune queue for 256 tones, with three 256x64 SRAMs.
   * - feedline
     - demodulator
     - Scale and add of the sample to its half, and the mean and half
       difference of a period end, time-shared by the two lanes in alternate
       cycles. Each lane keeps its mean.
   * - feedline
     - normalizer
     - Computes the projector's factor K for both lanes.
   * - feedline
     - projector datapath
     - The projector's arithmetic, from ΔM to the negated shift, time-shared
       by the two lanes in alternate cycles. Each lane keeps its carry of K.
   * - feedline
     - tracker datapath
     - Sent record and period-end rules, clamp, accumulate, streamed shift,
       issue compare and the history write fields, time-shared by the two
       lanes in alternate cycles. Each lane keeps its accumulator and
       control carried between them.
   * - feedline
     - link
     - Merges the two lanes' retune requests and shift updates onto the
       partition's ports and routes the sent pulses back.
   * - feedline
     - ring node
     - Configuration and status registers of the partition.
   * - tracker
     - sequencer
     - Modulation master. Commands the synthesizer's steps on ``mod_`` and
       broadcasts the period timing to every partition on ``seq_``.
   * - tracker
     - retune arbiter
     - Round robin over the four partitions onto the 40-bit retune port.
   * - tracker
     - frame buffer
     - Four 256x32 SRAMs holding the latest shift of every tone, streamed
       64 bits wide to the packetizer.
   * - tracker
     - ring master
     - Host port in the ``ring_clk`` domain, the crossing to ``clk``, node 0
       registers and the register ring.

The parameter ``LANES`` (default 2, range 1 to 2) sets the lanes per
partition. The partition's ports are always those of two lanes, and with one
lane the chip tracks 1,024 tones. Any other value stops elaboration. The top
instantiates the partition without a parameter override.

At the top a lane is numbered k = 2p + l, with p the partition (0 west to 3
east) and l the lane within it. A tone is addressed by 11 bits
``{p[1:0], l, tone[7:0]}``.

Lane datapath
-------------

Samples arrive round robin with ``iq_sync`` on tone 0, so the lane knows which
tone comes next and reads its SRAM words one slot ahead. Each slot of two
cycles gives every SRAM one read (even cycle) and one write (odd cycle). Each
SRAM has a fixed, odd write delay from its read, set by when its new word is
complete. It is 3 cycles for the sums, 11 for the gradient word, which waits
for the normalizer, and 13 for the history word, which waits for the issue
compare. The fields are carried in the pipeline until then (see `Latency`_). A word is read again at the earliest one frame later, so the schedule has
no read-after-write hazard. Lane 1 runs one cycle behind lane 0, so the two
lanes never present the normalizer with requests in the same cycle, and they
take the stages of the shared demodulator, projector datapath and tracker
datapath in alternate cycles. A register in a shared stage holds a field that
is read only in the cycle after it is loaded. Its select follows lane 1's own
valid bit for the stage, lane 0 otherwise, and its clock gate opens on either
lane's valid bit.

The partition has one slot phase. It is set by the first sync that a lane
takes after the reset sweep, and lane 0's sync wins if both lanes take one in
the same cycle. Lane 0 samples in every other cycle from then on, and lane 1
in the cycles between, one cycle after lane 0, which matches the register that
delays lane 1's samples. The phase holds until the next core reset. Before the phase is set, a lane
takes a sync only by setting the phase itself, so a sync that reaches lane 1
in the cycle in which lane 0 sets the phase is ignored. After that, a lane that
has not aligned yet takes its first sync only in one of its own slots.

A lane takes a sync only with ``iq_valid`` high. Once the lane counts tones, a
sync slot with ``iq_valid`` low is a blanked sample of tone 0. Before that,
such a sync aligns nothing, so the first sync after the reset sweep must come
with ``iq_valid`` high. If tone 0 is blanked in that frame, the lane aligns
one frame later, after the first schedule has started, its tones miss the
first sample of period 0, and their first projected period can give a
spurious shift.

The channelizer must keep the frame cadence. If a frame sync comes out of
step in one of the lane's slots, the lane takes its tone count from it and
drops the slot of that sync and the seven after it, so that no SRAM write
still in flight meets a read of the new count. The tones of those slots then
miss a sample in their current period, and their results are not defined
until their next whole period. A sample that arrives off the lane's slots is ignored together
with its sync, and the slot beside it is a blanked sample if its valid is low.
The results of that lane's tones are then not defined until their next whole
period. The other lane of the partition is not affected, because no input can
move the slot phase of a lane once the partition has one. A channelizer that
changes its cadence therefore needs a core reset.

Lane SRAM words
~~~~~~~~~~~~~~~

Every field is two's complement unless it is marked unsigned. The sweep value
is written into every word after ``rst_n`` (see `Resets`_).

.. list-table:: Sums word, read and written in every slot
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - SIP
     - Sum of scaled I over the +Δf half
   * - [31:16]
     - SQP
     - Sum of scaled Q over the +Δf half
   * - [47:32]
     - SIM
     - Sum of scaled I over the -Δf half
   * - [63:48]
     - SQM
     - Sum of scaled Q over the -Δf half

The sweep value of the sums word is zero.

.. list-table:: Gradient word, read in every slot, written at period ends and by the ring
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - DB_I
     - Averaged half difference D̄, I
   * - [31:16]
     - DB_Q
     - Averaged half difference D̄, Q
   * - [47:32]
     - DF
     - Δf of the tone, unsigned, in synthesizer frequency steps
   * - [56:48]
     - KM
     - Mantissa of K, unsigned, 0 or 128 to 511
   * - [62:57]
     - KE
     - Exponent of K, unsigned
   * - [63]
     - SEEDED
     - D̄ and the mean are valid

The sweep value of the gradient word is DF = 0x0100 and zero in every other
field. A ring write of DF writes bits [47:32] and clears bit 63 through the bit
mask and leaves the other fields alone.

.. list-table:: History word, read in every slot, written at period ends, issues and records
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - MI
     - Previous mean, I
   * - [31:16]
     - MQ
     - Previous mean, Q
   * - [57:32]
     - ACC
     - Shift accumulator, 26 bits
   * - [59:58]
     - ST
     - Retune state: 0 IDLE, 1 WAIT (delta queued or in flight), 2 SENT.
       Code 3 is not used.
   * - [62:60]
     - EP
     - Acceptance epoch of the sent delta
   * - [63]
     - CAN
     - The outstanding delta has been taken off ACC by a reseed

The sweep value of the history word is zero.

Formats
~~~~~~~

Frequencies (DF, the shift, ACC, the retune delta and the streamed value) are
all counted in the synthesizer's frequency step. Every other quantity is an
integer in ADC units after scaling.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Note
   * - I, Q at the port
     - signed 16
     -
   * - scaled sample x, y
     - signed 16
     - I and Q shifted right by s
   * - half sums, M, D, D̄
     - signed 16
     - cannot overflow by the scaling
   * - DF, THRESHOLD, CLAMP, K_FLOOR
     - unsigned 16
     -
   * - Q = \|D̄\|²
     - unsigned 32
     -
   * - KM, KE
     - unsigned 9, unsigned 6
     - K = KM · 2^(KE - 41)
   * - dot product P
     - signed 33
     -
   * - PM
     - signed 16
     - P normalized
   * - R = PM · KM
     - signed 25
     -
   * - shift, ACC
     - signed 26
     - saturating
   * - retune delta
     - signed 26
     - limited to ±CLAMP, sign-extended to 29 bits at the port
   * - streamed value
     - signed 16
     - saturating

Sample scaling and half sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample is scaled by s = ceil(log2(N/2)) of its period's N (s = 2 for
N = 8, 3 for 10 to 16, 4 for 18 to 32, 5 for 34 to 64) as
``x = I >>> s`` and ``y = Q >>> s``. The shift is arithmetic, so the result is
truncated toward minus infinity. Rounding to nearest would let a half of 32
full-scale samples reach 32,768 and wrap. The scale is common to the mean and
to D̄, so it cancels in the projector.

A blanked sample, and a slot whose ``iq_valid`` is low, contributes zero. The
first sample of a tone's period clears all four sums and is then added to its
half. Every other sample is added to the sums of its half (half 0 to SIP and
SQP, half 1 to SIM and SQM). The new sums word is written in every slot.

Demodulator and gradient average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the tone's last sample of the period, after that sample has been added, the
demodulator forms the mean and the half difference from 17-bit sums:

* ``M_I = (SIP + SIM) >>> 1`` and ``M_Q = (SQP + SQM) >>> 1``
* ``D_I = (SIP - SIM) >>> 1`` and ``D_Q = (SQP - SQM) >>> 1``

At a seeded period end the gradient estimator averages D into D̄ with the
coefficient 2^-k, where k is the AVG_SHIFT register (0 to 7):
``DB := DB + ((D - DB) >>> k)``, with a 17-bit difference and an arithmetic
shift. The result lies between DB and D and fits 16 bits. At an unseeded period
end ``DB := D``.

Normalizer
~~~~~~~~~~

The normalizer computes K = DF / \|D̄\|² from the new D̄ and the tone's DF,
because the projector's result must equal ΔM·G / \|G\|² with G the gradient of
IQ over frequency. Folding 2Δf into K leaves the lane without a divider.

* ``Q = DB_I² + DB_Q²``, unsigned 32 bits.
* K is zero (KM = 0, KE = 0) when DF = 0, when Q = 0, or when
  ``Q < K_FLOOR · 256``.
* Otherwise, with lzQ the leading zeros of Q in 32 bits and lzF those of DF in
  16 bits, ``Qm = (Q << lzQ)[31:23]`` and ``Fm = (DF << lzF)[15:7]`` (both 256
  to 511), ``KM = floor(Fm · 256 / Qm)`` (128 to 511) and
  ``KE = lzQ - lzF + 17`` (2 to 48).

The normalizer takes one request per cycle. At a period boundary both lanes end
one tone every two cycles, one cycle apart, so requests come at one per cycle
at most. It writes D̄ and K back into the gradient word through the bit mask,
in the lane's write cycle, and leaves DF to the ring. The normalizer is off the
latency path because the projector uses the D̄ and K stored at the previous
period end.

Projector
~~~~~~~~~

At a period end that projects, the projector uses DB_I, DB_Q, KM and KE as read
from the gradient word:

#. ``dM_I = sat16(M_I - MI)`` and ``dM_Q = sat16(M_Q - MQ)``, 17-bit
   differences saturated to 16 bits.
#. ``P = dM_I · DB_I + dM_Q · DB_Q``, 33 bits signed.
#. eP is the number of redundant sign bits of P in 33 bits, and 32 for P = 0.
   ``PM = (P << eP)[32:17]``.
#. ``R = PM · KM``, signed 16 by unsigned 9.
#. ``sh = KE - eP - 24``, which ranges from -54 to +24. For sh ≥ 0 the
   magnitude is ``R << sh``, for sh < 0 it is ``R >>> -sh`` (floor).
#. ``shift`` is the negated result, saturated to 26 bits.

The arithmetic is one pipeline of the partition, shared by its two lanes.
Every stage register is read only in the cycle after it is loaded, and a lane
loads it at most every other cycle, so lane 1, one cycle behind lane 0, uses
the stages in the cycles between. The stages are loaded with the lane's data
when that lane's period-end valid bit for the stage is set, and the selects in
front of ΔM, D̄ and K follow lane 1's valid bits. Each lane keeps the values
that are read two cycles after loading, which are KM and KE carried to cycle 7.
The result register for ``shift`` is loaded in the tracker datapath.

The sign is negative because a resonance that moves up lowers the mean along
the gradient. The dot product has 33 bits and is normalized before the third
multiply, since no fixed 16-bit slice serves tones whose amplitudes differ by
20 dB. The two 16 by 16 multiplies have three pipeline stages each, because one
does not fit the period at the slow corner. The third multiply is 16 by 9 bits
and takes one cycle, which the partition's sign-off timing confirms.

Tracker
~~~~~~~

The tracker adds each projected shift to ACC. When \|ACC\| reaches THRESHOLD it
issues ``clampd(ACC)`` as a retune delta, where clampd limits a value to
[-CLAMP, +CLAMP], and it does not subtract the delta. After the retune has
taken effect, the next ΔM is taken against the mean from before the retune, so
it contains the retune's own IQ step and brings ACC back by the delta. A single
resonance step therefore gives one delta, and a step larger than the clamp is
issued in several deltas.

A tone is *outstanding* while ST = WAIT, or while ST = SENT and EP differs from
the epoch of the period that is ending. Its period ends store nothing, because
their samples straddle the retune. The period end with ST = SENT and EP equal to
its epoch is the *accepted* period, the first whose samples all follow the
retune. A tone is *unseeded* at a period end when the period is fresh or the
gradient word's SEEDED bit is 0. K is *zero* when KM of the stored gradient
word is 0.

At each period end the tracker applies exactly one of the following cases,
using ST and EP as updated by a sent record in the same slot.

.. list-table::
   :header-rows: 1
   :widths: 5 17 38 22 18

   * - No.
     - Condition
     - History word
     - Gradient word
     - Streamed value
   * - 1
     - unseeded, not outstanding
     - MI, MQ := M. If accepted and CAN = 0, ACC := ACC - clampd(ACC).
       ST := IDLE, CAN := 0.
     - DB := D, new K, SEEDED := 1
     - 0
   * - 2
     - unseeded, outstanding
     - If CAN = 0, ACC := ACC - clampd(ACC) and CAN := 1. Nothing else.
     - SEEDED := 0 if the period is fresh, otherwise unchanged
     - 0
   * - 3
     - seeded, outstanding
     - unchanged
     - unchanged
     - 0
   * - 4
     - seeded, not outstanding, K zero
     - Unchanged. If accepted, ST stays SENT and EP := epoch + 1 (mod 8).
     - D̄ averaged, new K
     - 0
   * - 5
     - seeded, not outstanding, K nonzero
     - ACC := sat26(ACC + shift), MI, MQ := M. If accepted, ST := IDLE.
     - D̄ averaged, new K
     - sat16(shift), or sat16(shift + clampd(ACC_old)) if accepted

Cases 1 and 2 cancel an issued delta whose return step can no longer be
measured, because a reseed stores the mean from after the retune. CAN records
that this has been done, so the delta is taken off once. Case 4 defers the
acceptance to the next period when the stored K is zero. The mean from before
the retune is kept, and ST = SENT blocks a second issue of the same delta until
a period with a nonzero K measures the return step.

**Issue.** A tone offers a request ``{tone, clampd(ACC)}`` to its lane's retune
queue when ST = IDLE, SEEDED = 1, KM ≠ 0, \|ACC\| ≥ THRESHOLD, ACC ≠ 0 (\|ACC\|
is a 26-bit magnitude) and the partition is not paused. The check is made at a
period end only after case 5, and in every other slot of the tone with the
history and gradient words read in that slot. At a period end the check takes
SEEDED and KM as read in that slot, not the K that the period end writes back,
so a tone can issue in a period end whose new K is zero, and case 4 then
defers the acceptance. If the queue takes the request,
ST := WAIT. If the queue is full, nothing changes and the tone tries again in
its next slot, one frame later.

**PAUSE.** The PAUSE bit of the partition (see Partition registers in the
chapter Interface) is present from release 1.3 on. Release 1.2, whose RTL stays
frozen, has no PAUSE, and its tones issue whenever the other conditions hold.
The partition is paused while PAUSE is 1 and ``test_mode`` is 0. This gates the
one signal of cycle 12 that both pushes the request into the queue and writes
ST := WAIT, so a paused tone is treated exactly as one that finds its queue
full. It keeps ST = IDLE and its ACC and tries again in its next slot.
Everything else in the lane goes on, and a delta already taken by a queue is
sent, recorded and accepted or cancelled as usual. A gate on the push alone
would write ST := WAIT with no request queued. The sent record, which finds no
entry of the tone in the in-flight FIFO, would then take a delta as sent that
never left, and the tone's next period ends would treat a retune that never
happened as outstanding and then as accepted.

**CLAMP.** A delta keeps the CLAMP of its issue. The accepted period end and a
cancellation read CLAMP again, in cycle 10 of that period end, so a CLAMP
write while a delta is outstanding changes what they take. The outcome is
given under Partition registers in the chapter Interface.

**Streamed value.** Every period end of every tone sends one shift update to
the frame buffer. Its value is the resonance's shift over that period. At the
accepted period, ΔM contains the retune's step, so the issued delta
(``clampd(ACC_old)``, ACC before this period end) is added back. A tone on
resonance after a retune streams 0, not the negated delta.

Retune queue and sent record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a retune queue of two entries ``{tone, delta}`` and a FIFO of
eight in-flight tones (requests taken by the queue and not yet sent). The queue
takes a request only when both the queue and the in-flight FIFO have room. Otherwise it is full, and the tone tries again in its next slot.
A queued delta is clampd(ACC) and fits 17 bits, because CLAMP has 16. The link
sign-extends it to 26 bits on ``rt_``.

Requests leave the queue in order. A request that finds the queue empty passes
to the link in the same cycle. The link's ready to the lanes comes from a
register, and the link serves the two lanes in round robin. The arbiter returns
a sent pulse to the partition for every request that has left the retune port,
in request order, and the link routes it to the lane that made the request. On a sent pulse the
oldest tone leaves the in-flight FIFO.

A tone is pushed only when it issues, and the issue writes ST := WAIT. A tone in
WAIT cannot issue again before its record, so it has one entry in the FIFO
until its sent pulse and none after it. The lane therefore keeps no flag per
tone. Its delta has been sent when the tone reads ST = WAIT and is not among
the FIFO's entries. The FIFO is searched in the cycle after the capture
edge, with the entries held in that cycle.

The sent delta is recorded in the first slot of tone t whose capture edge c
satisfies c ≥ h + D_REC, where h is the handshake edge at the retune port.
The record delay D_REC is 1 for both lanes, because the partition captures
``rt_sent`` at edge h + 1 (see the chapter Interface) and lane 1 takes it one
cycle later together with its samples. A sample captured at the handshake edge
itself is therefore not recorded, and its tone records one frame later. The
record sets
ST := SENT and EP := the ``seq_rt_epoch`` flag captured with that slot's sample.
It is applied to the history word read in that slot before
the cases above, and written with that slot's history write. Every tone has its
own write cycle in its slot, so records never compete with write-backs.

An entry leaves the queue within a few cycles when the port is free, and the
in-flight FIFO covers the requests held in the link, the top's receive FIFO and
the output register. A common-mode shift of every tone at N = 8 therefore keeps
the retune port busy in all but one cycle, so the 2,048 deltas leave within
2,049 cycles.

Seeding
~~~~~~~

Every tone starts unseeded after ``rst_n``, after a restart of the sequencer
(an N change) and after a ring write of its DF. Its first whole period end stores
its mean, loads D̄ with D and computes K, and neither projects nor issues. The
next period end projects with that D̄ and K. This keeps the loop gain at one
from the first delta, where a zero-seeded average would give a gain of 2^k for
the first periods.

A DF write that meets the write-back of a period end of the same tone is
described in the chapter Interface. In every order the ring's DF is kept and
the tone reseeds.

Retune path
-----------

A lane's request crosses to the top in three 12-bit beats on ``rt_``, sent
back to back, with credits instead of a combinational ready. The beat format
and the credit rule are given under Partition links in the chapter Interface.
The retune arbiter serves complete requests of the
four partitions in round robin and holds the selected delta in the output
register at the north edge until the synthesizer takes it. Requests of one
partition leave in their order.

The synthesizer adds the delta to the tone's centre frequency. A command that
the synthesizer samples at edge e reaches the samples captured at the partition
input at edges c ≥ e + LATENCY. The ``seq_rt_epoch`` flag of the sample
captured at edge c is the epoch of the first period j whose step m(2j) is
sampled at or after c, so that its start b(2j) is at least c plus the LATENCY
of that period's own schedule (see `Sequencer`_). Because the record slot comes
after the handshake, the accepted period always starts after the retune has
reached the samples, and a restart only delays period starts.

Frame buffer
------------

The frame buffer holds one 256x32 SRAM per feedline (FB0 to FB3). Word w of a
feedline is ``{lane, tone[7:1]}`` and holds two consecutive tones of one lane.

.. list-table:: Frame buffer word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - streamed value of the even tone ``{tone[7:1], 0}``
   * - [31:16]
     - streamed value of the odd tone ``{tone[7:1], 1}``

The link sends one shift update per cycle on ``fb_`` without backpressure.
Writes use the bit mask, so an update writes only its own half. Two updates of
one word that arrive back to back from the same lane are merged into one write.
A partition packs two tones into each word and writes at most one word every
two cycles, so the write schedule is full at a period boundary and needs only a
short queue for each feedline.

The stream runs one 64-bit beat per cycle while ``pkt_ready`` is high, 512
beats per frame. Beat 2w carries word w of FB0 and FB1, beat 2w+1 that of FB2
and FB3 (beat order in the chapter Interface). FB0 and FB1 are read in even
cycles and written in odd cycles, FB2 and FB3 the other way round. The reads
run up to four beats ahead of the beat offered on ``pkt_data``. When
``pkt_ready`` is low the reads pause once four are waiting and the writes go
on, so the five beats after a stall carry values read before it. A tone's
value reads 0 until its first streamed period end.

Sequencer
---------

The sequencer is the modulation master. It commands each step of the
synthesizer on ``mod_`` and, from the LATENCY register, knows when the step
reaches the samples at the partition inputs. All times below are clk edges. A
sample is *captured at edge c* when the partition's input register takes it at
edge c. The top has no register between the IQ pins and the partitions.

LATENCY is the delay of the synthesizer, the channelizer and the wiring. A
command sampled by the synthesizer at edge e (``mod_valid`` or the retune
handshake in the cycle before e) affects the samples captured at edges
c ≥ e + LATENCY.

Schedule
~~~~~~~~

The sequencer starts its first schedule when the reset sweep has ended and
STATUS.core_ready is set (timing under Resets in the chapter Interface). A schedule latches N, LATENCY and
BLANK. Step k of the schedule is sampled by the synthesizer at edge m(k), with
m(k + 1) = m(k) + H and H = (N/2) · 512 cycles. ``mod_valid`` is high for one
cycle before m(k), with ``mod_half = k mod 2`` (0 the +Δf half, 1 the -Δf
half). Half k begins at the
partition inputs at b(k) = m(k) + LATENCY, and period j consists of halves 2j
and 2j + 1.

.. list-table:: Flags of the sample captured at edge c
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Value
   * - active
     - The sample belongs to a period of a schedule.
   * - half
     - k mod 2 for b(k) ≤ c < b(k + 1).
   * - blank
     - c < b(k) + BLANK. The sample contributes zero.
   * - first
     - b(2j) ≤ c < b(2j) + 512, the tone's first sample of period j.
   * - last
     - b(2j + 2) - 512 ≤ c < b(2j + 2), the tone's last sample of period j.
   * - fresh
     - The sample belongs to the first period of a schedule.
   * - epoch
     - j mod 8, counted on across restarts.
   * - scale
     - s of the schedule's N.

Samples captured before b(0) of the first schedule belong to no period.
Blanking removes the samples that the synthesizer's settling after a step
would spoil. A tone is blanked at the same position in both halves, so the
blanking does not bias D.

Restart
~~~~~~~

A valid write to MOD_N, of any value including the current one, schedules a
restart at the next period start m(2j) of the running schedule. The new
schedule's step 0 is sampled at m(2j) + max(0, LATENCY_old - LATENCY_new), so
its b(0) is never before the end of the old period. Samples between the end of
the old period and the new b(0) belong to no period. The first period of the
new schedule is fresh, so every tone discards its partial period and reseeds.
A valid write that lands before a new schedule's first step, which a lowered
LATENCY delays, restarts that schedule at its m(2).
A write to LATENCY or BLANK alone takes effect at the next restart.

Latency
-------

The requirement is 20 cycles at most, without contention, from the last sample
of a period at the partition port to the retune delta at the north edge. Edge 0
is the edge that captures that sample in the partition's input register, and
cycle n is the cycle that follows edge n. An SRAM access made in cycle n takes
effect at edge n + 1. Reads fall in even cycles and writes in odd cycles. The
table follows lane 0, and lane 1 runs one cycle later. Cycles 2 to 10 of a
period end run in the shared projector datapath, and cycles 0 to 2 and 10 to
13 in the shared demodulator and tracker datapath, lane 1 a cycle after lane 0,
so sharing adds no cycle.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - -2
     - Sums read, one slot ahead
   * - 0
     - Scale the sample and add it to its half, or clear the sums on the first
       sample. History and gradient read.
   * - 1
     - M and D from the new sums. Sums write.
   * - 2
     - Sent record, period-end cases, D̄ average or seed, ΔM
   * - 3
     - Normalizer request, multiplier stage 1
   * - 4 to 5
     - Multiplier stages 2 and 3
   * - 6
     - Dot product P
   * - 7
     - Normalize P (eP and PM)
   * - 8
     - PM · KM
   * - 9
     - Shift by sh, with floor
   * - 10
     - Negate and saturate, clampd(ACC)
   * - 11
     - ACC update and streamed value. Gradient write-back, with K from the
       normalizer (NORM_LATENCY = 8).
   * - 12
     - Issue compare in the accumulate-and-compare register loaded at edge 12,
       with PAUSE. The request reaches the link through the empty-queue
       bypass.
   * - 13
     - History write

The link registers the three beats of the request on ``rt_`` at edges 13, 14
and 15. The top's input register completes the request at edge 16, and the
arbiter's output register raises ``retune_valid`` after edge 17 for lane 0 and
after edge 18 for lane 1, two cycles inside the budget without contention.
Clock gates are enabled from the valid bits of the stages behind them, so a
tone that ends its period in the last slot of a frame still runs to the end.

With contention the budget is not met in every case, and the latency is
bounded as follows while ``retune_ready`` stays high:

.. list-table:: Latency with contention
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Bound
     - Measured
   * - Both lanes of one partition end a period in the same slot
     - 20 cycles
     - 20
   * - Both lanes of every partition end a period in the same slot
     - 24 cycles
     - 24

In the first case lane 1's request waits for lane 0's three beats on ``rt_``
and reaches the port after edge 20. In the second the four lane-0 requests
are complete at edge 16 and the lane-1 requests follow, the arbiter passes one
delta a cycle, and the eighth is offered after edge 17 + 7 = 24.

In general, whatever the contention and ``retune_ready``, a request is taken
at the port at most 24 edges after the capture edge of the sample in whose
slot its lane's queue took it, plus one edge for each other delta taken at the
port in between (four if it is of the same partition, whose requests take
three cycles each on ``rt_``) and one for each edge in between at which
``retune_ready`` is low.

Memories and their timing
-------------------------

Each lane has three ``RM_IHPSG13_1P_256x64_c2_bm_bist``, so each partition has
six and the block 24. The frame buffer has four
``RM_IHPSG13_1P_256x32_c2_bm_bist``. Every SRAM stands behind a wrapper that
ties the BIST pins off and A_DLY to 1.

At the slow corner the clock-to-output time of these SRAMs is 5.15 ns of the
6.45 ns period. Read data is therefore registered in flops placed at the
macro's pins with no logic in between, and the macros' clock is taken about
1 ns ahead of the registers' clock. Their address and data inputs have over
5 ns of slack to give for this advance.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - clk
     - 6.451 ns (155 MHz)
     - All logic except the host side of the ring master
   * - ring_clk
     - 50 ns (20 MHz), asynchronous to clk
     - Host side of the ring master

The partitions have clk alone. The only crossing is in the ring master, a
four-phase handshake that survives a reset of either side alone.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns
(25 MHz), ``test_mode`` is 1 and ``scan_en`` is 1. Every flop is a scan flop.
A chain holds one clock domain and stays under 600 flops. Clock gates stop the
pipeline stages of the projector, the gradient estimator and the normalizer
that hold no valid data, and the stream while it is stalled. Their test enable
is ``scan_en``.

Scan chains
~~~~~~~~~~~

The top has 46 chains. Chains 40 to 45 hold the top's own flops, and chains 0
to 39 run through all four partitions. The partition has 80 chain segments
(``scan_in[79:0]``, ``scan_out[79:0]``) of at most 70 flops each, so a top
chain of eight segments holds at most 560 flops.
Top chain i (0 to 39) enters at ``scan_in[i]`` and runs west through segment i
of ``u_feedline_3``, ``u_feedline_2``, ``u_feedline_1`` and ``u_feedline_0``,
turns at ``u_feedline_0`` into its segment 40 + i, and runs back east through
segment 40 + i of ``u_feedline_1``, ``u_feedline_2`` and ``u_feedline_3`` to
``scan_out[i]``.

The partition's scan pins stand on its east edge (``scan_in[39:0]`` and
``scan_out[79:40]``) and on its west edge (``scan_out[39:0]`` and
``scan_in[79:40]``), each facing the neighbour's pin at the same height. The
chains therefore cross the 10.56 µm plain channels between the partitions and
stay out of the bus channel. The scan pins were first planned on the north
edge and were moved to relieve the bus channel (finding S6 in the chapter
Design review).

Resets
~~~~~~

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Each is
asserted asynchronously and released through a two-flop synchronizer at the
top. The top hands the partitions its synchronized core reset. With
``test_mode`` at 1 every synchronizer output is held inactive. The minimum
lengths, and what a reset of one domain alone does at the ports, are given in
the chapter Interface.

After the synchronizer releases the core reset, every lane writes the sweep
values into its three SRAMs and the frame buffer clears its four SRAMs, in 256
cycles. Until the sweep ends the lanes ignore samples, ``pkt_valid`` and
``retune_valid`` stay low. A lane counts tones from the first frame sync after
its sweep. That sync must come with ``iq_valid`` high (see `Lane datapath`_),
and it comes within one more frame. STATUS.core_ready stays 0 and the host port
refuses requests for 800 cycles from the synchronizer's release, which covers
both (the edges at the port are given under Resets in the chapter Interface).
The sequencer then starts its first schedule, so every tone begins unseeded
with ACC at zero.

Sizes
-----

The outline of 7 mm² is binding. A 5:1 strip of that area is at most
5,916 by 1,183 µm. The partition's core is sized for a starting utilization of 62%,
counted as the standard cells that the floorplan holds, scan flops included,
and the macros, over the core. The clock tree and repair come after it. Every
flop becomes a scan flop (sg13g2_sdfrbpq_1, 63.5 µm² against 49.0 µm² for
sg13g2_dfrbpq_1) before the floorplan is sized, so the synthesized netlist
alone reads about 4 points lower.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Value
   * - Cells, synthesized
     - feedline 26,000 and the tracker's own 20,000 (estimates). The locked
       setting is 52,000 and 40,000, and sign-off allows 1.5 times the
       setting.
   * - Static IR drop
     - feedline 2.0% and tracker 1.0% of the supply, 3% in sum
   * - Setup uncertainty, hold uncertainty, OCV
     - 0.2 ns, 0.05 ns, 5%
   * - Channel path from u_feedline_0 to the east end
     - one cycle, about 4.8 mm of repeated Metal3 and Metal5

The outline is derived as follows from estimates, which the first synthesis
replaces. Six 256x64 macros of 784.5 by 118.8 µm take 0.56 mm². At 12.5 µm² per
cell, 26,000 cells take 0.33 mm², so a partition core at 62% is 1.43 mm². The
strip's height of 1,183 µm, less the 70 µm bus channel and the 15 µm south
margin, leaves partitions 1,098 µm high and about 1,300 µm wide. Four cores,
three 20 µm channels and an east end of about 650 µm for the top's logic and
the four 256x32 macros come to about 5,910 µm, so the block is about 6.99 mm².
Every flop of the library
has a reset and takes 49 µm², and a partition needs about 4,700 flops, so the
average cell is nearer 16.6 µm². That gives a core of 1.60 mm², about 1,460 µm
wide at the same height, and a strip of about 6,540 µm and 7.7 mm², over the
outline. Flop count and carried fields are the first to be
reduced. If two lanes still cannot meet 62% inside 7 mm², the choice between
LANES = 1 and a listed utilization miss is made at RTL freeze from the measured
figures, and the outline is fixed then.

Size as built
~~~~~~~~~~~~~

The first plan assumed about 26,000 cells for each partition and 20,000 for
the top's own logic, the figures of the requirements, at 12.5 µm² a cell and
about 4,700 flops a partition. The design came out smaller in cells. Every
flop of the library has a reset and takes 49 µm² (63.5 µm² as a scan flop),
so the partition's cell area is set mostly by its flops, and the cells
around them are few and small. Release 1.1 then held the demodulator and the
tracker's rules once for both lanes and recomputed the sent record instead
of storing it, which took the partition from 4,545 to 3,313 flops. The
top's own logic is mostly the frame buffer's and the arbiter's registers and
multiplexers, with little arithmetic.

.. list-table:: Cells as built, run rel-12
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cells
     - ``feedline``, each copy
     - ``tracker``, own
     - block, four partitions and the top
   * - Planned
     - 26,000
     - 20,000
     - 124,000
   * - Synthesized
     - 15,859
     - 9,330
     - 72,766
   * - Placed standard cells, with the clock tree, repair, port buffers and
       antenna diodes
     - 24,773
     - 15,458
     - 114,550
   * - Spare pool, tie cells included
     - 357
     - 221
     - 1,649
   * - Fill
     - 41,904
     - 19,531
     - 187,147
   * - Tap and decap
     - none
     - none
     - none

The kit has no tap cells, and the fill is plain fill without decap, because
decap cells break rule M1.b. The figures are those of the frozen databases,
counted by ``scripts/cell_counts.py`` from the synthesized netlist and the
finished DEF. The ECO rebuilds each banned cell from allowed ones and
repairs timing after it, so its databases hold more placed standard cells:
28,188 in each partition and 18,434 at the top, 131,186 for the block.

Floorplan and clocking
----------------------

The block is a 5:1 strip with the channelizer to the south and the synthesizer
to the north. The four partitions stand in a row from the west edge, and the
top's own logic, the frame buffer SRAMs and the arbiter fill the east end. A
bus channel 70 µm high along the north edge carries the partitions' retune and shift
traffic east and the sequencer's broadcast west, registered at both ends. IQ
pins enter each partition's south edge, the retune and ``mod_`` pins leave the
north edge at the east end, and the packetizer, ring, clock, reset and scan
pins use the east edge. The partitions route Metal1 to Metal5 with their supply
on Metal5 and TopMetal1, and the top routes to TopMetal1 with TopMetal2 for
power. The clock enters at the east edge and runs west along the bus channel.
The chapter Physical design gives the floorplan, the power grid, the clock
tree, the track table of the bus channel and the pin order.

165 MHz grade
-------------

The chip's next variant runs the tracker at 165 MHz in the same slot. The
165 MHz grade is a second layout of the same block, with the same outline,
the same top-level pins in the same order and the same supply pins at the
strip's ends. Its RTL is the released RTL with the PAUSE patch applied, so
PAUSE (see the tracker's partition registers) is part of its logic from
synthesis on, and with a second patch that leaves out the SRAM accesses and
register loads whose result nothing uses (see `SRAM accesses at 165 MHz`_).
It is built on the updated kit, with no banned cell.

.. list-table:: What differs at the 165 MHz grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 155 MHz
     - 165 MHz
   * - clk period
     - 6.451 ns
     - 6.060 ns
   * - tone refresh, 512 cycles a frame
     - 302.7 kHz
     - 322.3 kHz
   * - retune latency without contention
     - 18 cycles, 116 ns
     - 18 cycles, 109 ns
   * - PAUSE
     - from the metal fix of release 1.3
     - in the RTL

Everything that this specification gives in cycles holds at both grades:
the frame of 512 cycles, the schedule, the latency in cycles and the
reset lengths. ring_clk stays at 50 ns and scan shift at 40 ns. The port
budgets of the requirements (2.6 ns on IQ and retune, 3.2 ns on the
packetizer port and 22 ns on the ring) stay in ns, and so do the partition's
budgets derived from them. The chapter Physical design, section 165 MHz
grade, derives the grade's layout.

SRAM accesses at 165 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's lanes make only the SRAM accesses whose result is used. No
pipeline stage moves, and what is seen at the ports and in the registers of
the ring is the same as at 155 MHz, cycle for cycle, with two exceptions. A
ring write of DF can land up to 4 cycles later, within the same bound, and
can then fall after a period end's read of its tone instead of before it,
and a write that lowers THRESHOLD can defer one tone's issue by a frame (both
are described below). The history word is written at every period end and
otherwise only when a record or an issue changes it. Cycles follow lane 0's
slot as in `Latency`_, and lane 1 runs one cycle later.

.. list-table:: SRAM accesses of a lane at the 165 MHz grade
   :header-rows: 1
   :widths: 14 32 54

   * - SRAM
     - Read
     - Written
   * - Sums
     - In every sample cycle, for the next slot's tone (cycle -2 of that slot)
     - In cycle 1 of every slot, by the demodulator
   * - Gradient
     - In cycle 0 (early) for a period end, for a ring read of DF, while a
       ring write of DF waits, and for a slot whose cycle 3 may hold a
       write-back. Otherwise in cycle 3 (late) only for a tone that may
       issue in cycle 12. Never in a sample cycle without a slot.
     - In cycle 11 of a period end that updates or unseeds the gradient, with
       K from the normalizer. DF by the ring in an odd cycle that neither a
       write-back nor a late read takes.
   * - History
     - In every sample cycle, for the slot's tone (cycle 0)
     - In cycle 13 of a period end. In cycle 13 of any other slot only when
       the slot records a send in cycle 2 or issues a delta in cycle 12.

The reset sweep writes every word of the three SRAMs as at 155 MHz. In a slot
that is not a period end and neither records nor issues, the history word
written at 155 MHz equals the word read in cycle 0, because ACC, CAN, ST and
EP pass unchanged and MI and MQ are masked off, so the write is left out. No
other write to that word falls between the read and cycle 13, because the
tone's next read is one frame later and a sync out of step drops the slot
of that sync and the seven after it. Outside period ends the control bit that marks the
mean write carries the record instead, and the tracker datapath registers
the period end for cycle 13 once for both lanes.

Outside a period end the gradient word serves only the issue test (SEEDED
and KM) and a ring read of DF. The early read is made when the slot is a
period end, when a ring read of DF takes the slot, when a ring write of DF
waits, or when a period end started eight cycles earlier, since its
write-back can then fall in this slot's cycle 3. In any other slot, the
tracker datapath decides in cycle 2, once for both lanes, from the history
word whether the issue test of cycle 12 can pass: ST = IDLE, ACC ≠ 0 and
\|ACC\| ≥ THRESHOLD. If so, the lane reads the word in cycle 3 from
registered inputs, and in cycle 4 it forms
SEEDED = 1 and KM ≠ 0 from the macro's output directly and puts the result
into the issue bit of the carried control at the cycle 5 register. The late
word does not load ``grad_read``, because a period end in the next slot
uses that register in its cycles 2 and 3. A slot that reads early keeps the
issue bit formed in cycle 2, and a slot that reads neither way carries an
issue bit of 0. PAUSE still gates only cycle 12, so a paused tone reads late
in each of its slots and keeps ST = IDLE.

A ring write of DF clears SEEDED, while the issue test takes SEEDED as it
stood in cycle 0. A DF write therefore waits while the slot in cycle 1 is its
tone's slot and has not read early, and it never takes a cycle 3 with a late
read. Every slot that starts while the write waits reads early, so the write
is held back only in the first three cycles of its wait, in at most two odd
cycles. This adds at most 4 clk cycles to the longest wait for a free write
cycle, and the response of the DF access stays within the 1,024 clk cycles
that the chapter Interface allows. A single write can still be answered
much later than at 155 MHz, when the cycles that it is held back in are
followed by a run of write-backs.

A held write can land after the early read of a period end of its own tone
where at 155 MHz it landed before it. That period end then takes SEEDED as 1
and projects with the old D̄ and K, and its write-back keeps the ring's DF
and writes SEEDED = 0, where at 155 MHz it reseeded. Both orders are the
outcomes that the chapter Interface gives for a DF write and a write-back of
the same word, but the grade can give the second where the 155 MHz design
gives the first. In a trial run made for the review of this change (grade
review W7), a step of tone 38 written with its DF at a period's start left
ACC 200 higher and changed the streamed value of that tone for 16 frames.
None of the testbench's runs writes DF in that window.

THRESHOLD is compared in cycle 2 of a slot that is not a period end, to
decide the late read, and again in cycle 12 as at 155 MHz. A ring write
that lowers THRESHOLD between the two compares finds a tone that was below
the old value with no gradient word read, so that tone issues at its next
slot, one frame later than at 155 MHz. A write that raises THRESHOLD acts as at
155 MHz, because the compare of cycle 12 still decides. Four runs of the
testbench (resets, backpressure, review and ranges) lower THRESHOLD in
mid-traffic, nine writes in all, and no tone then lies between the two
values in the window, so the testbench does not show the difference.

Each SRAM's read register is loaded only at the second edge after a sample
cycle, and ``grad_read`` only after an early read. Every read that loads a
register falls in a sample cycle, and the macro holds A_DOUT in every cycle
without a read, writes included, because REN is low in every write. The
registers therefore hold the word of the last read that loads them, from the
first such read after the reset sweep on. Before that they hold zero, and
nothing reads them.

.. list-table:: Read registers of a lane
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Holds
   * - ``sums_read``
     - The sums word of the slot's tone in cycles 0 and 1
   * - ``grad_read``
     - The gradient word of a slot that reads early, in cycles 2 and 3, which
       give SEEDED and K for the period-end cases and the issue test, D̄ and
       K for the projector, DF for the normalizer and for a ring read of DF
   * - ``hist_read``
     - The history word of the slot's tone in cycles 2 and 3, which give ST,
       EP and CAN for the cases, MI and MQ for ΔM, ACC for the accumulator
       and the decision on the late gradient read

.. list-table:: Registers of the gradient read, in each lane
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Holds
   * - ``grad_early_1``, ``grad_early_2``
     - An early read was made in cycle 0, in cycles 1 and 2
   * - ``grad_late_3``, ``grad_late_4``
     - The slot reads late, in cycles 3 and 4

The new mean is carried from cycle 4 to cycle 10 only in period ends, since
only a period end writes it, and each entry of a lane's retune queue is
clocked only when a request is pushed into it.
