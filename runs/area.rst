Partition area by unit
======================

The partition's synthesized cell area is 423,432 µm² in 25,449 cells, of
which 4,545 flops take 225,122 µm². With the six 256x64 SRAMs (559,083 µm²)
this gives a starting utilization of 67.1% on the 1.465 mm² core. The 62%
target allows about 349,000 µm² of cells.

Method
------

The table is taken from the flow's own synthesis of commit 6cd060a (flat,
every register kept, medium effort, slow corner) by

.. code-block:: sh

   make LEVEL=feedline THREADS=4 synth
   make LEVEL=feedline area-by-unit

which runs ``scripts/area_by_unit.py`` on ``build/feedline/1_synth.v`` with
the cell areas of the slow Liberty file and writes
``build/feedline/reports/1_synth_units.txt``.

Flops and clock gates are attributed by their register names. A
combinational cell is attributed to the registers, clock gates, SRAM pins and
output ports that its output reaches first through other combinational cells.
When it reaches those of more than one unit its area is split evenly among
them. No cell is left unreached, and the rows add up to the netlist's total.

A hierarchical synthesis of the same sources, with every submodule kept as a
module of its own, gives 429,989 µm² of cells, 6,557 µm² (1.5%) more than
the flat run, because logic is not optimized across module boundaries. Its
module totals agree with the table within a few percent (a multiplier of the
projector 17,585 µm² against 17,719, the normalizer's own logic 19,857
against 19,993, the ring node 15,012 against 14,946). Every figure below is
from the flat run.

Table
-----

Areas are in µm². Register area includes the clock gates. The lane rows give
the flops and register area of one lane and the logic of each lane.

.. list-table::
   :header-rows: 1

   * - unit
     - flops per lane
     - registers per lane
     - logic, lane 0
     - logic, lane 1
     - total
   * - demodulator: sums
     - 64
     - 3,135
     - 4,966
     - 4,967
     - 16,203
   * - demodulator: mean and half difference
     - 64
     - 3,135
     - 2,263
     - 2,183
     - 10,717
   * - demodulator: mean carried to the history write
     - 160
     - 7,838
     - 0
     - 0
     - 15,676
   * - gradient estimator: average
     - 32
     - 1,568
     - 6,189
     - 5,795
     - 15,119
   * - gradient estimator: new gradient carried
     - 128
     - 6,271
     - 0
     - 0
     - 12,542
   * - projector, own
     - 218
     - 10,926
     - 16,162
     - 16,277
     - 54,291
   * - projector, two multiplies
     - 256
     - 12,726
     - 22,711
     - 22,329
     - 70,492
   * - tracker: rules, accumulate, issue, stream
     - 87
     - 4,262
     - 7,295
     - 7,329
     - 23,148
   * - tracker: accumulator carried
     - 104
     - 5,095
     - 0
     - 0
     - 10,190
   * - tracker: control carried
     - 52
     - 2,547
     - 0
     - 0
     - 5,094
   * - tracker: ring access to DF
     - 9
     - 441
     - 1,215
     - 1,235
     - 3,332
   * - queue
     - 110
     - 5,389
     - 3,305
     - 3,262
     - 17,345
   * - sent map
     - 257
     - 12,590
     - 9,652
     - 9,460
     - 44,292
   * - SRAM read registers
     - 192
     - 9,406
     - 0
     - 0
     - 18,812
   * - SRAM address, data and mask logic
     - 0
     - 0
     - 2,980
     - 3,097
     - 6,077
   * - SRAM reset sweep
     - 9
     - 441
     - 191
     - 195
     - 1,266
   * - slot control: tone count, valid bits, gates
     - 46
     - 2,840
     - 408
     - 408
     - 6,495
   * - slot control: tone carried
     - 48
     - 2,351
     - 22
     - 25
     - 4,750
   * - normalizer, own
     - 194
     - 9,751
     - 10,242
     -
     - 19,993
   * - normalizer, two squares
     - 256
     - 12,726
     - 21,242
     -
     - 33,968
   * - link
     - 86
     - 4,213
     - 6,347
     -
     - 10,560
   * - ring node
     - 185
     - 9,063
     - 5,883
     -
     - 14,946
   * - port registers and lane 1 delay
     - 152
     - 7,446
     - 677
     -
     - 8,123
   * - partition
     - 4,545
     - 225,122
     - 198,310
     -
     - 423,432

The shared units have a single row, so their register figures are for the
whole partition. Carried rows are the stages that only hold a field for a
later stage (mean_4 to mean_12, db_5 to db_11, acc_4 to acc_10, control_5 to
control_11, tone_3 to tone_13). The logic that computes a field is counted
with the first register it loads, which is why these rows carry no logic.

The six multipliers (four in the projectors, two squares) take 104,460 µm²,
a quarter of the cells. The sent maps take 44,292 µm², and the carried fields
48,252 µm².

Reduction of logic and registers
--------------------------------

Three changes were kept. Each saving below is the change in synthesized cell
area against the step before, at the effort named.

The normalizer's two squares were built with the projector's 16 by 16
multiplier, which ignores that both operands are the same. With x = 256 xh +
xl (xl unsigned) the square is xl² + 256 xh (x + xl), an 8 by 17 and an 8 by 8
multiply, and the stages hold x, then 24 + 8 bits, then the 31-bit square, in
place of the multiplier's 128 flops. The square is exact, so K does not
change. Saving 12,037 µm² and 100 flops (medium effort).

With the smaller squares the four partial products of the two squares are
summed into the norm at stage 3. The floor test and the normalization of Q
move from stage 5 to stage 4, the division to stages 5 to 7, and stage 8 only
delays KM and KE, so that NORM_LATENCY stays 8. This drops the two 31-bit
squares and the 32-bit norm register for one 32-bit norm and a 15-bit delay.
K_FLOOR is now read one cycle earlier, which the chapter Interface leaves free
for a period end in flight. Saving 2,525 µm² and 43 flops (medium effort).

Synthesis at high effort instead of medium (``SYNTH_EFFORT`` in the
partition's flow settings) saves 6,042 µm² on the changed RTL, 1.5%, at the
same clock and with the same registers. Maximum effort would save 325 µm² more
in three times the run time (92 s against 33 s), and the area goal left the
netlist as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 6cd060a
     - normalizer, medium effort
     - normalizer, high effort
   * - cells, without the SRAMs
     - 25,449
     - 24,531
     - 23,920
   * - flops
     - 4,545
     - 4,402
     - 4,402
   * - cell area (µm²)
     - 423,432
     - 408,870
     - 402,828
   * - starting utilization
     - 67.1%
     - 66.1%
     - 65.7%
   * - placement setup WNS (ns)
     - -0.338
     - -0.217
     - +0.173
   * - placement setup TNS (ns)
     - -1.391
     - -1.708
     - 0

By unit (high effort), the normalizer's squares fell from 33,968 to
16,897 µm² (112 flops) and its own part, which now holds the norm's sum, rose
from 19,993 to 20,457 µm². The other units moved by the spread of synthesis.

Utilization is that of the floorplan log, which counts 99 to 102 µm² of tie
cells more than synthesis. The placement figures are those of the place report
at the slow corner, after scan insertion and with the clock gates, derates and
uncertainty of the flow. The baseline was rebuilt in the same way and matches
the integrated build. The partition is still 53,700 µm² over the 62% target,
which needs about 349,200 µm² of cells at the present core.

The bench passes all 12 runs at both levels with the figures unchanged
(tone_refresh_khz 302.8, retune latency 18 cycles), and Verilator lint with
all warnings gives the same four warnings as before, none in the normalizer.
The flow routed the final netlist with setup slack +0.472 ns and hold slack
+0.074 ns by its own extraction (the integrated build had +0.464 and +0.100).
Equivalence, gate-level simulation and sign-off timing were not run on the new
netlist.

Tried and rejected
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - change
     - saving (µm²)
     - reason
   * - D from the sums register in cycle 2, without d_i and d_q (64 flops)
     - 144
     - The registers took 3,135 µm², but the longer path through the
       gradient average was built with faster adders for 2,991 µm² more.
   * - clampd(ACC) in cycle 11 from acc_10, without clamp_11 (34 flops)
     - 198
     - Registers 1,666 µm² less, logic 1,468 µm² more on the accumulate path.
   * - the six period-end flags of the control word in four bits (20 flops)
     - 261
     - Within the spread of synthesis, and the control word becomes harder to
       read.
   * - sent map in spare bits of a lane SRAM
     - not built
     - Not possible, see below.
   * - SRAM read registers removed (384 flops)
     - not built
     - The SRAMs' clock-to-output time is 5.15 ns of the 6.45 ns period.
   * - tone_3 to tone_13 derived from tone_1 (96 flops)
     - not built
     - After a sync out of step the stages still in flight keep their tones
       while tone_1 stops, so each derived tone is tone_1 less the number of
       valid slots behind it. With seven such subtractors, some on the SRAM
       address paths, the estimated saving is under 1,000 µm² a lane.

The carried fields are at their least for the schedule of the specification.
Each SRAM has one read and one write a slot, and the write delays of 3, 11 and
13 cycles are fixed, so a field that lives from cycle a to cycle b needs
(b - a + 1) / 2 registers at one tone every two cycles. The mean (cycles 2 to
13), the new D̄ (3 to 11), ACC (4 to 11) and the control word already have
that count, at the widths of the specification (16 and 26 bits). Every bit of
the three SRAM words is a field, so no word has a spare bit.

The sent map cannot move into a lane SRAM. A sent pulse for tone t comes at
any cycle, and the bit must hold until the next slot of t, up to a frame
later. Writing it into word t at the pulse needs a write cycle for that
address. The sums and history SRAMs write in every odd cycle for the tone of
their own slot, so they have none. The gradient SRAM has free write cycles
outside period ends, but in the last frame of a period every odd cycle is a
write-back, and during a common-mode shift at N = 8 the link sends about one
request every 4 cycles, some 128 a frame per partition. Those pulses would
have to wait up to a frame in a store larger than the 256-bit map, or hold the
in-flight FIFO and with it the retune port, which changes the partition's
timing at its ports.
