Interface
=========

This chapter gives what is seen at the ports and registers of both levels. The
arithmetic and the timing of the schedule are in the chapter Specification.
Every port is sampled or driven on the rising edge of its clock, and every
valid/ready pair follows the usual rule. A transfer happens at an edge where
valid and ready are both high, and the sender holds valid and data until then.

Ports of tracker
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - Core clock, 155 MHz
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - Ring host clock, 20 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring host reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan modes, holds every reset synchronizer released
   * - scan_en
     - in
     - 1
     - clk
     - Scan shift enable, test enable of every clock gate
   * - scan_in
     - in
     - 46
     - clk
     - Chains 0 to 39 through the partitions, 40 to 45 the top's flops
   * - scan_out
     - out
     - 46
     - clk
     - Chain outputs, low in the RTL and stitched by the flow
   * - iq_valid
     - in
     - 8
     - clk
     - Sample valid of lane k, high on alternate cycles on all lanes together
   * - iq_sync
     - in
     - 8
     - clk
     - High with the sample of tone 0 of lane k
   * - iq_i
     - in
     - 128
     - clk
     - I of lane k in bits [16k+15:16k], signed
   * - iq_q
     - in
     - 128
     - clk
     - Q of lane k in bits [16k+15:16k], signed
   * - retune_valid
     - out
     - 1
     - clk
     - A retune delta is offered
   * - retune_ready
     - in
     - 1
     - clk
     - The synthesizer takes the delta
   * - retune_data
     - out
     - 40
     - clk
     - Retune word (see `Retune word`_)
   * - mod_valid
     - out
     - 1
     - clk
     - One-cycle pulse, step the modulation of every tone
   * - mod_half
     - out
     - 1
     - clk
     - With mod_valid, 0 for the +Δf half and 1 for the -Δf half
   * - pkt_valid
     - out
     - 1
     - clk
     - A stream beat is offered
   * - pkt_ready
     - in
     - 1
     - clk
     - The packetizer takes the beat
   * - pkt_data
     - out
     - 64
     - clk
     - Four streamed values (see `Packetizer stream`_)
   * - pkt_sof
     - out
     - 1
     - clk
     - High with beat 0 of a frame
   * - ring_req_valid
     - in
     - 1
     - ring_clk
     - Host request valid
   * - ring_req_ready
     - out
     - 1
     - ring_clk
     - The ring master takes the request
   * - ring_req_write
     - in
     - 1
     - ring_clk
     - 1 for a write, 0 for a read
   * - ring_req_addr
     - in
     - 15
     - ring_clk
     - ``{node[2:0], offset[11:0]}``
   * - ring_req_wdata
     - in
     - 32
     - ring_clk
     - Write data
   * - ring_rsp_valid
     - out
     - 1
     - ring_clk
     - Response valid
   * - ring_rsp_ready
     - in
     - 1
     - ring_clk
     - The host takes the response
   * - ring_rsp_rdata
     - out
     - 32
     - ring_clk
     - Read data
   * - ring_rsp_error
     - out
     - 1
     - ring_clk
     - The request failed

Ports of feedline
-----------------

Every input is registered at the partition boundary and every output comes
from a register at the boundary. All ports are on clk.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Core clock
   * - rst_n
     - in
     - 1
     - Core reset from the top's synchronizer, asserted asynchronously and
       released on a clk edge
   * - test_mode
     - in
     - 1
     - As at the top
   * - scan_en
     - in
     - 1
     - As at the top
   * - scan_in, scan_out
     - in, out
     - 80, 80
     - Chain segments 0 to 79, low in the RTL and stitched by the flow
   * - iq_valid, iq_sync
     - in
     - 2, 2
     - As at the top, lane l in bit l
   * - iq_i, iq_q
     - in
     - 32, 32
     - Lane l in bits [16l+15:16l]
   * - seq_active, seq_half, seq_first, seq_last, seq_blank, seq_fresh
     - in
     - 1 each
     - Flags of the samples captured at the same edge
   * - seq_epoch, seq_scale
     - in
     - 3, 3
     - Epoch j mod 8 and scale s of those samples
   * - seq_rt_epoch
     - in
     - 3
     - Epoch of the first period whose step m(2j) is sampled at or after the
       capture edge of these samples
   * - rt_valid
     - out
     - 1
     - A retune beat is on rt_data
   * - rt_data
     - out
     - 12
     - Retune beat (see `Partition links`_)
   * - rt_credit
     - in
     - 1
     - One pulse per beat freed in the top's receive FIFO
   * - rt_sent
     - in
     - 1
     - One pulse per request of this partition that left the retune port
   * - fb_valid
     - out
     - 1
     - A shift update is on the other ``fb_`` ports
   * - fb_lane, fb_tone
     - out
     - 1, 8
     - Tone of the update
   * - fb_shift
     - out
     - 16
     - Streamed value, signed
   * - rn_in_valid, rn_in_data
     - in
     - 1, 16
     - Ring beat from the previous node
   * - rn_out_valid, rn_out_data
     - out
     - 1, 16
     - Ring beat to the next node

The ``seq_`` flags captured at edge c describe the samples of both lanes
captured at the same edge. Lane 1 delays its sample and flags by one cycle
inside the partition. The top registers ``rt_sent`` at the handshake edge h at
the retune port, so that it is captured at the partition input at edge h + 1.

Sample input
------------

``iq_valid`` is high on alternate cycles, in step on all eight lanes, and
``iq_sync`` is high with the sample of tone 0. A lane counts tones from sync,
one tone per slot of two cycles. A slot whose valid is low is taken as a
blanked sample of its tone. Samples are ignored while the core is in reset and
during the reset sweep.

A lane takes a sync only with ``iq_valid`` high. Once the lane counts tones, a
sync slot with ``iq_valid`` low is a blanked sample of tone 0. Before that,
such a sync aligns nothing, so the first sync after the reset sweep must come
with ``iq_valid`` high. If it does not, the lane aligns a frame later, after
the first schedule has started, and its tones' first period is not defined.

The cadence of both lanes of a partition is fixed by the first sync that
either lane takes after the reset sweep, and it holds until the next core
reset. The two lanes share the projector's arithmetic in alternate cycles, so
their slots must never fall in the same cycle. For that reason a valid (and a
sync with it) that arrives off the cadence is ignored by its lane, and the
results of that lane's tones are not defined until their next whole period
(see Lane datapath in the chapter Specification). The other lane is not
affected. An assertion checks that each lane's ``iq_valid`` is never high in
two consecutive cycles.

Modulation port
---------------

``mod_valid`` is a one-cycle pulse and has no ready, so the synthesizer must
take every step. Step k is sampled at edge m(k), with ``mod_half = k mod 2``.
The synthesizer sets every tone to its centre frequency plus Δf for half 0 and
minus Δf for half 1, and the step reaches the samples captured at the partition
inputs from edge m(k) + LATENCY on. The first step after reset or after a
restart is half 0. The host must program the synthesizer with the same Δf per
tone as the DF registers and the same latency as LATENCY.

Retune word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [39:38]
     - Partition p
   * - [37]
     - Lane l
   * - [36:29]
     - Tone
   * - [28:0]
     - Delta, signed, sign-extended from 26 bits, in synthesizer frequency
       steps, at most CLAMP in magnitude

The synthesizer adds the delta to the tone's centre frequency at the handshake
edge h, and the samples captured from edge h + LATENCY on see it.

Packetizer stream
-----------------

``pkt_valid`` is first sampled high at the 262nd clk edge after ``rst_n`` rises
at the port (edges counted as under `Resets`_), after the reset sweep, and is
high in every cycle from then on. A frame is 512 beats, and ``pkt_sof`` is high
with beat 0. A new frame follows beat 511 with no gap, so one frame leaves
every 512 cycles (302.7 kHz) while ``pkt_ready`` stays high. Beat b carries
four 16-bit values. The value in ``pkt_data[16m+15:16m]`` (m = 0 to 3) belongs
to the tone below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Value
     - Source
   * - partition p
     - 2·b[0] + m[1]
     - FB0, FB1 in even beats, FB2, FB3 in odd beats
   * - lane
     - b[8]
     -
   * - tone
     - {b[7:1], m[0]}
     - word w = b[8:1]

The first frame after the sweep starts at beat 0. Every value reads 0 until its
tone's first period end.

Partition links
---------------

A retune request crosses on ``rt_`` as a 36-bit record in three beats on
consecutive cycles, with ``rt_valid`` high on each.

.. list-table:: Retune record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Beat
     - Field
   * - [35]
     - 0, bit 11
     - Start marker, always 1
   * - [34]
     - 0, bit 10
     - Lane
   * - [33:26]
     - 0, bits [9:2]
     - Tone
   * - [25:0]
     - 0, bits [1:0], then beats 1 and 2
     - Delta, signed, sign-extended from 17 bits

Beat 0 carries record[35:24], beat 1 record[23:12] and beat 2 record[11:0].
The partition starts with 12 credits after reset and gains one per
``rt_credit`` pulse. It starts a request only when it holds at least three
credits, spends all three with that request and never sends a beat without a
credit. The top holds up to four requests (12 beats) for each partition and
sends one ``rt_credit`` pulse for every beat it frees.

A shift update is one beat on ``fb_``: ``fb_valid``, ``fb_lane``, ``fb_tone``
and ``fb_shift``. The top accepts an update in every cycle.

Register ring
-------------

Host protocol
~~~~~~~~~~~~~

The host port is a valid/ready request channel and a valid/ready response
channel, both on ring_clk. One request is outstanding at a time.
``ring_req_ready`` is low from the acceptance of a request until its response
has been taken, while ``ring_rst_n`` is asserted and the crossing is not idle,
and while the core is in reset and for 800 clk cycles after ``rst_n`` is
released (STATUS.core_ready low, see `Resets`_). Every request gets one
response.

At the rated clocks (clk at 155 or 165 MHz, ring_clk at 20 MHz),
``ring_rsp_valid`` is first sampled high at most 7 ring_clk edges after the
edge that accepts a request for node 0 or for nodes 5 to 7, and at most 9 after
it for an offset of nodes 1 to 4 other than DF. A DF access takes up to 1,024
clk cycles more, since it waits for the tone's slot or for a free write cycle
of the gradient SRAM. The first request after a ring reset that cut a DF access
waits for that access, within the same bound (see `Resets`_).

The crossing adds three ring_clk and three clk cycles in each direction, on top
of the time a request takes in the core.

``ring_rsp_error`` is 1, and nothing is written, for an address with node 5 to
7, an offset that is not mapped, a write to a read-only register, and a write
of an invalid value to MOD_N. When LANES is 1, offsets 0x900 to 0x9FF of a
partition are not mapped. A request cut off by a core reset is also answered
with an error (see `Resets`_). ``ring_rsp_rdata`` is zero for a write and for
an error. Registers narrower than 32 bits read zero above their width and
ignore the upper write bits, except MOD_N, whose whole 32-bit write value must
be valid. THRESHOLD and PAUSE share offset 0x000 of a partition, and bits
31:17 of that offset read zero.

Top registers, node 0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 10 50

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - MOD_N
     - RW
     - 7
     - 16
     - Modulation period N, even, 8 to 64. A valid write schedules a
       restart.
   * - 0x001
     - LATENCY
     - RW
     - 12
     - 64
     - Cycles from a command at the north edge to the samples it affects at
       the partition inputs. Takes effect at the next restart.
   * - 0x002
     - BLANK
     - RW
     - 12
     - 4
     - Cycles blanked after each half boundary. Takes effect at the next
       restart.
   * - 0x003
     - STATUS
     - RO
     - 1
     - 0
     - Bit 0 core_ready, set when the reset sweep has ended (see `Resets`_)
   * - 0x004
     - FRAMES
     - RO
     - 32
     - 0
     - Frames streamed, counted at each handshake of beat 511, wrapping
   * - 0x005
     - RETUNES
     - RO
     - 32
     - 0
     - Deltas sent, counted at each ``rt_sent`` pulse to a partition,
       wrapping

Offsets 0x006 and above of node 0 are not mapped.

Partition registers, nodes 1 to 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Node 1 is ``u_feedline_0`` and node 4 is ``u_feedline_3``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 8 10 42

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000, bits [15:0]
     - THRESHOLD
     - RW
     - 16
     - 0x0100
     - \|ACC\| at which a delta is issued
   * - 0x000, bit 16
     - PAUSE
     - RW
     - 1
     - 0
     - 1 stops every request of the partition (see `PAUSE`_). From
       release 1.3 on.
   * - 0x001
     - CLAMP
     - RW
     - 16
     - 0x7FFF
     - Largest magnitude of one delta
   * - 0x002
     - AVG_SHIFT
     - RW
     - 3
     - 4
     - k of the gradient average
   * - 0x003
     - K_FLOOR
     - RW
     - 16
     - 0x0001
     - K is zero while \|D̄\|² < K_FLOOR · 256
   * - 0x004
     - RETUNES_L0
     - RO
     - 32
     - 0
     - Requests taken into lane 0's queue, wrapping
   * - 0x005
     - RETUNES_L1
     - RO
     - 32
     - 0
     - Requests taken into lane 1's queue, wrapping. Reads 0 when LANES
       is 1.
   * - 0x006
     - LANES
     - RO
     - 2
     - LANES
     - Lanes built in the partition
   * - 0x800 + 0x100·l + t
     - DF
     - RW
     - 16
     - 0x0100
     - Δf of tone t of lane l, unsigned. A write reseeds the tone.

THRESHOLD, PAUSE, CLAMP, AVG_SHIFT and K_FLOOR take effect from the next cycle
that reads them. Which value a period end in flight at the time of the write
uses is free. A period end reads CLAMP in cycle 10, for the value that an
accepted period adds back and that a cancellation takes off ACC, and again in
cycle 12, for the delta that it issues, so a write between the two gives the
first the old value and the second the new one. An issue in any other slot
reads CLAMP once.

A delta that has been issued keeps the CLAMP of its issue. A CLAMP write at any
other time has these outcomes for a tone whose delta d = clampd(A) was issued
from ACC = A and is still outstanding, with c the new CLAMP:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Period end
     - Outcome
   * - Accepted (case 5)
     - ACC := A + shift, so ACC takes the measured return step and holds what
       the tone still lacks. The streamed value is sat16(shift + clampd(A, c)),
       which differs from the resonance's shift by clampd(A, c) - d.
   * - Accepted with K zero (case 4)
     - Nothing is read. The acceptance moves to the next period.
   * - Cancellation (cases 1 and 2)
     - ACC := A - clampd(A, c), so ACC is off by d - clampd(A, c). If c is
       below \|d\| the difference is issued again as a further delta. If c is
       above \|d\| and \|A\| was above the old CLAMP, ACC loses up to
       c - \|d\| that the tone had not been sent.

A write while no delta is outstanding changes only later issues.

PAUSE
~~~~~

PAUSE lets the host stop the retunes of one feedline while it sweeps or
measures that feedline's tones again, and keeps every tone's state. While
PAUSE is 1, no tone of either lane of the partition offers a request to its
retune queue, in any slot. Demodulation, the gradient, the projection, ACC and
the streamed values go on as before. A tone whose condition to issue holds
keeps ST = IDLE and its ACC, and issues in its first slot after PAUSE returns
to 0 in which its lane's queue has room. A step during the pause therefore
gives its delta after the pause, and a step larger than CLAMP gives its
further deltas after that. When many tones are ready at the end of a pause,
most find their queue full and issue one to three frames later. PAUSE is
reset to 0 by ``rst_n``, and ``ring_rst_n`` alone leaves it unchanged. While
``test_mode`` is 1, PAUSE holds no request, so that scan reaches the issue
logic.

Requests that a queue took before the write are sent and counted as before.
RETUNES_L0 and RETUNES_L1 count them when they are taken, so they stop as soon
as the write has taken effect. At most nine deltas of the partition can
still leave the retune port after the write's response: the one in the
arbiter's output register, the four that the credits allow into the top's
receive buffer and two in each lane's queue. None leaves while
``retune_ready`` is low. Before the host relies on the pause, it must wait for
RETUNES of node 0 to stop counting.

PAUSE is bit 16 of THRESHOLD's offset. A write sets THRESHOLD from write data
bits 15:0 and PAUSE from bit 16, and ignores bits 31:17. A read returns
``{15'b0, PAUSE, THRESHOLD}``. The bit was chosen because offset 0x000 has
always been mapped and writable, so no address answers with a different error
than before, and the change fits the spare cells of the partition's layout
without a new address decode. Release 1.2, whose RTL stays frozen, has no
PAUSE, and bit 16 reads 0 there. Note that a host that wrote THRESHOLD with
bit 16 set on release 1.2, which ignored it, pauses the partition from
release 1.3 on.

Every write of PAUSE writes THRESHOLD too, so a write of 0x0001_0000 sets
THRESHOLD to 0. The host sets and clears PAUSE by a read-modify-write of the
offset. A ring reset that cuts the write may leave it done or not (see
`Resets`_), so after one the host reads the offset back before it relies on
PAUSE.

A period end compares and issues in cycle 12 (see Latency in the chapter
Specification). A period end whose cycle 12 comes before the edge that writes
PAUSE has issued, and its request is sent and counted as usual. One whose
cycle 12 comes at or after that edge sees the new value. If that value is 1,
the tone is held and issues in its next slot once PAUSE is 0 again, one frame
later if PAUSE was cleared by then. A tone's issue is therefore never lost
and never doubled by a PAUSE write, whichever side of the write its period end
falls on. The host cannot tell from the response which side a period end fell
on, because the write reaches the partition a variable number of cycles after
the request.

Ring messages
~~~~~~~~~~~~~

The ring runs master, ``u_feedline_0`` to ``u_feedline_3``, back to the
master. A message is three 16-bit beats on ``rn_`` in consecutive cycles, and
one message is on the ring at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Beat
     - Bits
     - Field
   * - 0
     - [15]
     - resp: 0 request, 1 response
   * - 0
     - [14]
     - In a request 1 for a write, in a response 1 for an error
   * - 0
     - [13:12]
     - hop: nodes still to pass before the target
   * - 0
     - [11:0]
     - offset
   * - 1
     - [15:0]
     - data[31:16], write data or read data
   * - 2
     - [15:0]
     - data[15:0]

The master answers node 0 itself and node 5 to 7 with an error, and sends a
request for node n (1 to 4) with hop = n - 1. A node that receives a request
with hop 0 executes it and sends the response onward. Any other node
decrements hop and forwards the request, and passes responses unchanged.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer. ``rst_n`` must be held low for at least 4 clk cycles and
``ring_rst_n`` for at least 4 ring_clk cycles, with the clock running.

Edges after a release are counted at the port: the first rising clk edge after
``rst_n`` rises is edge 1. The synchronizer releases the core at edge 2, and
the reset sweep and the sequencer's wait of 800 cycles count from there.
STATUS.core_ready is set at edge 802, and the first ``mod_`` step of the fresh
schedule is sampled at edge 803. By then every lane has ended its 256-cycle
sweep and seen a frame sync, which can take up to one more frame because the
channelizer's frame phase runs on through the reset, provided that the first
sync after the sweep comes with ``iq_valid`` high (see `Sample input`_).

ring_clk may stop while no host request is outstanding and while
``ring_rst_n`` is held. The clk domain, tracking and the stream included, does
not need it, and the host port works again once the clock returns.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n alone
     - The clk domain, the partitions included, is reset at once.
       ``retune_valid``, ``mod_valid``, ``pkt_valid`` and ``pkt_sof`` fall, so
       an offered delta or beat is withdrawn, and queued deltas are lost.
       The host side sees the core's busy flag through a two-flop
       synchronizer, so ``ring_req_ready`` falls two or three ring_clk cycles
       later. A host request taken in that window or earlier is answered with
       an error, or normally if it completed before the reset. It is never
       executed after the reset. Registers return to their reset values and
       the SRAMs are swept after the release.
       After the sweep, the stream restarts at beat 0. At edge 802
       STATUS.core_ready is set and the sequencer starts a fresh schedule,
       whose half-0 step is sampled at edge 803, and ``ring_req_ready``
       rises a few ring_clk cycles later.
   * - ring_rst_n alone
     - The host side is reset. ``ring_req_ready`` and ``ring_rsp_valid``
       fall, and a pending response is lost. The core side completes a request
       it has taken, so a write in flight may or may not take effect, but it
       does not answer it: the next request gets its own response.
       ``ring_req_ready`` rises at the earliest two ring_clk edges after
       ``ring_rst_n`` rises, once the crossing is idle. If the reset cut a DF
       access still waiting in the core, the first request after it, a
       register access too, is answered only after that access has finished,
       within the DF bound under `Host protocol`_. Tracking, the stream and
       every register are unaffected.
   * - both
     - As for ``rst_n``, and the host side starts idle.

A request presented in the first cycle after either reset ends waits until
``ring_req_ready`` rises, and samples presented before the sweep ends are
ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Ring DF write and the datapath's write-back of the same gradient word
     - The DF write uses a write cycle that the datapath leaves free and
       writes DF and SEEDED = 0 through the mask. A write-back of a period end
       whose read came before the DF write keeps the ring's DF and writes
       SEEDED = 0. In either order DF holds the ring's value and the tone
       reseeds at its next period end, so no projection uses a K computed from
       the old DF after that period end.
   * - Ring DF read and the datapath
     - The read takes the tone's slot and returns DF as it stands then.
   * - Two lanes at the normalizer
     - Never in one cycle, because lane 1 runs one cycle behind lane 0. An
       assertion checks this.
   * - Two lanes at the projector datapath
     - Never in one stage in one cycle, because the partition has one slot
       phase and lane 1 samples one cycle after lane 0. A sample off the
       cadence is ignored by its lane. Assertions check that no stage holds
       both lanes' period ends and that, once both lanes are aligned, lane 1
       samples exactly one cycle after lane 0.
   * - Four partitions at the retune arbiter
     - Complete requests are served in round robin, so a waiting partition
       passes after at most three other deltas. Requests of one partition
       keep their order, and sent pulses return in that order. The order
       between partitions is otherwise free.
   * - Two lanes at the link
     - Served in round robin. The order between the lanes is free.
   * - Frame buffer read and write of the same word
     - A read and a write never share a cycle. A beat carries each tone's last
       value written before its read. Reads run up to four beats ahead of the
       beat offered on ``pkt_data``, so the five beats after a stall carry
       values read before it. An update reaches the SRAM within one
       frame, so a beat read less than 512 cycles after an update left the
       partition may carry the old or the new value. The order in that window
       is free.
   * - Two shift updates of one frame buffer word
     - The two tones of a word are written through the bit mask or merged into
       one write. Neither update overwrites the other.
   * - Ring host during a core reset
     - Refused, as in `Resets`_.
   * - Configuration write and a period end in flight
     - The order is free, as stated under the partition registers, which also
       give the outcome of a CLAMP write at any time and of a PAUSE write at
       a period end.
