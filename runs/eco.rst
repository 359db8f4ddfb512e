Kit update ECO
==============

The kit update bans seven cells and raises the capacitance of Metal1 to
Metal5 by 12%. The ECO is the script ``eco/eco.tcl``, run on each level's
routed database by ``make LEVEL=feedline eco`` and then
``make LEVEL=tracker eco``, into ``build/feedline_eco/`` and
``build/tracker_eco/``. The top is rebuilt on the views of the ECO
partition.

Method
------

The frozen ``6_finish.odb`` and ``6_finish.def`` are copied, and the DEF is
read again on the updated technology LEF, because the database holds the
old one. Every sg13g2_a21oi_1 becomes an sg13g2_a21oi_2, and every
sg13g2_buf_16 and sg13g2_inv_16 its drive-8 cell, in place. The other
banned cells are removed and rebuilt from allowed cells of the same
function.

.. table:: Rebuilt cells

   ===============  ==========================================  ===============================
   banned cell      new cells                                   input on the output cell
   ===============  ==========================================  ===============================
   a22oi_1          and2_1, a21oi_2                             the later pair
   a221oi_1         a21o_1, a21oi_2                             the later of the A and B pairs
   a221oi_1         nand2_1 three times, nor2_1                 C1, where it is the latest
   o21ai_1          or2_1, nand2_1                              B1
   o21ai_1          and2_1 (A2, B1), a21oi_2                    the later A input
   mux4_1           mux2_1 three times                          S1
   ===============  ==========================================  ===============================

The later inputs are taken from the setup slack of the frozen layout under
the updated extraction rules. The C1 recipe serves the carry chains of
a221oi, which run through C1. The second o21ai form is used where an A
input is later than B1 and has less than 1.0 ns of slack, so that input
passes one stage instead of three. It loads B1 twice, so it is used only
while the B1 net stays within the library's fanout limit of 8.

The new cells start at the place of the cell that they replace. The
detailed placer then legalizes them with every unchanged logic cell free to
give way, and the placement is improved for wire length. The clock tree,
the clock gates and the registers stay locked, and the macros and taps are
fixed. Every net of a new, resized or moved cell loses its wires and is
routed again incrementally.

Timing is then repaired in rounds, each with the setup margin of 0.15 ns
(top 0.4 ns) and the hold margin of 0.1 ns of the frozen flow. A round
repairs on the extracted wires of the last route, with estimates only on
the nets that it changes, legalizes with moves of at most two rows, routes
the changed nets again, fills, writes the layout, and extracts it with the
updated rules. The capacitance is scaled by 1.12 at the slow corner and
0.88 at the fast corner, as in the timing views and in sign-off. The rounds
stop when setup and hold are met, or after four.

The equivalence check of the flow proves the ECO netlist of each level
equal to the RTL (``make LEVEL=feedline eco-equivalence``, and the same for
the tracker).

Banned cells
------------

``make LEVEL=... eco`` counts the banned instances with
``scripts/count_banned.tcl`` and fails unless none is left. The counts
before the ECO are those that the ECO replaced in the frozen
``6_finish.odb`` (``5_route.odb`` digests 08c3b1447b04 and cdbe44c70f7d).

.. table:: Banned instances before and after the ECO

   ===============  ==========  ===========  ============  ===========
   cell             feedline    top's own    top with      after, every
                                             four copies   level
   ===============  ==========  ===========  ============  ===========
   a21oi_1          1,314       133          5,389         0
   a221oi_1         193         70           842           0
   a22oi_1          2,705       2,002        12,822        0
   buf_16           36          13           157           0
   inv_16           6           14           38            0
   mux4_1           3           0            12            0
   o21ai_1          3,401       637          14,241        0
   all seven        7,658       2,869        33,501        0
   ===============  ==========  ===========  ============  ===========

Instances changed
-----------------

A changed instance is counted against the frozen database, fill left out,
as the frozen check of each whole sign-off run counts it.
Resized cells keep their name and take another cell, which includes the
cells resized for the ban. Removed cells are the rebuilt banned cells and
the buffers that the repair took out. Added cells are the cells of the
recipes, the repair's buffers and the antenna diodes. Moved cells kept
their cell and stand elsewhere, mostly from the placement around the new
cells.

.. table:: Instances changed by the ECO

   ==========  =========  ========  ========  ========
   level       resized    removed   added     moved
   ==========  =========  ========  ========  ========
   feedline    1,377      6,302     13,318    17,530
   tracker     394        2,709     5,634     6,912
   ==========  =========  ========  ========  ========

In the partition, 1,276 of the 2,705 a22oi and 50 of the 193 a221oi have
their pairs exchanged, 105 a221oi take the C1 recipe, and 637 o21ai take
the second form (466 with A1 and A2 exchanged). At the top, 28 o21ai take
the second form.

Moved cells
-----------

``scripts/moved_cells.py`` reads the frozen DEF (``start.def`` in the ECO's
folder) and the ECO's ``6_finish.def`` and takes every cell that keeps its
name and its cell but stands elsewhere, fill left out. It finds the same
counts as the ECO's own report. The distance is ``|dx| + |dy|``::

   python3 scripts/moved_cells.py --frozen build/feedline_eco/start.def --eco build/feedline_eco/6_finish.def

.. table:: Distance moved by the cells that the ECO kept

   ==========  =======  ========  ===============  =========================  ================
   level       moved    median    95th percentile  largest                    over two rows
   ==========  =======  ========  ===============  =========================  ================
   feedline    15,829   6.18 um   23.88 um         234.06 um (``_42053_``)    1,213
   tracker     6,828    7.62 um   34.14 um         340.62 um                  885
                                                   (``load_slew4161``)
   ==========  =======  ========  ===============  =========================  ================

The count is large because ``eco/eco.tcl`` lets the whole placement give
way. The cells of a recipe start abutted at the old cell's origin, on top of
its neighbours. The first legalization then leaves every logic cell off the
clock nets free, and the neighbours give way along their rows (7,686 of the
partition's moved cells moved only in x). It goes on with
``improve_placement`` over the whole block and without a bound, which moves
cells for wire length wherever it gains. That pass takes tie cells and
buffers far along their rows, so the largest moves are pure x moves of
repeaters and ties (the top's repeaters on the channel rows went up to
341 um), and 2,868 of the partition's moved cells stand more than 20 um from
any rebuilt cell. Each of the three repair rounds legalizes again with moves
of at most two rows around the resized cells and the new hold buffers. After
the first legalization 29,681 partition cells had changed, new cells
included.

Sign-off's frozen check counts 17,530 moved cells in the partition and 6,912
at the top against the same frozen DEF. Of the partition's 17,530, the
script's 15,829 keep their cell at a new location and 367 are mirrored in
place. The remaining 1,334 were not traced.

Own checks on the ECO databases
-------------------------------

``make layout-checks`` runs each own check on the ECO databases next to the
frozen ones, each with its expected failure on a bad input:

.. table:: Own checks of the ECO databases

   ====================================  ==========================================================
   target                                checks
   ====================================  ==========================================================
   ``check-eco-macros-LEVEL``            location, orientation and status of every macro as in
                                         the frozen DEF (6 SRAMs, and at the top 4 partitions
                                         and 4 SRAMs)
   ``check-pin-order-DATABASE``          every pin on the edge, layer and offset of the level's
                                         pin order file, frozen and ECO
   ``check-tm2-spacing-tracker_eco``     TM2.bR on the ECO top, read on the updated LEF
   ``flat-timing-eco``                   both modes at the slow and fast corners, the ECO top
                                         with the ECO partition's netlist and parasitics
   ``scan-shift-feedline_eco``,          a pattern through every chain
   ``scan-shift-tracker_eco``
   ``reset-xcheck-netlist-*_eco``        no unknown control output after reset
   ``LEVEL=... eco-count-banned``        no banned instance, the top counting four copies
   ====================================  ==========================================================

The bad inputs are a copy of the ECO partition's DEF with one SRAM moved one
row, one mirrored and one left PLACED (``tests/cases/macro_moved.sed``), a
copy of the ECO top's DEF with one pin a track off and one on Metal5
(``tests/cases/pin_moved.sed``), the 3 ns clock of the frozen flat timing
case, swapped scan chains, the ECO partition's netlist with every flop's
reset tied off (``tests/cases/xcheck_unreset_netlist.sed``), and the frozen
partition, which still holds its 7,658 banned instances.

Flat timing of the ECO hierarchy, slack in ns:

.. table:: Flat timing, ECO top with four ECO partitions, updated kit

   ============  ============  =============  ===========  ============
   mode, corner  setup, flat   setup, views   hold, flat   hold, views
   ============  ============  =============  ===========  ============
   func, slow    +0.005        +0.347         +0.090       +0.096
   func, fast    +2.161        +2.163         +0.088       +0.093
   shift, slow   +2.662        +2.950         +0.090       +0.096
   shift, fast   +4.777        +4.779         +0.088       +0.093
   ============  ============  =============  ===========  ============

The worst flat setup path lies inside the partitions, from
``u_projector.u_product_i.b_high_stage1[3]`` to ``high_stage2[22]`` of lane 1
in ``u_feedline_0`` to ``u_feedline_2``. It meets timing with 0.039 ns less
than in the partition's own sign-off (+0.044 ns), where its clock starts at
the partition's pin, and the cause of that difference was not traced. The
views hold no path inside a partition, so their worst path is a top path.
The frozen hierarchy gives +0.117 ns flat at the same corner.

Timing
------

The first ECO locked every unchanged cell during legalization. The
partition then missed setup by 0.304 ns at sign-off (218 of 9,810
endpoints). Its worst paths ran through the projector's datapath and the
lane accumulators, and each passed three or four rebuilt cells, besides
the long wires of 614 new cells that the legalizer had moved more than 12
rows (the farthest by 128 um). Lines from that report::

   g_lane[0].g_active.u_lane.acc_10[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...
   0.2149    3.4629 ^ _29519__rebuild_1/Y (sg13g2_a21oi_2)
   0.1780    3.9123 ^ _29524__rebuild_3/Y (sg13g2_nor2_1)
   ...
   0.2917    6.4109 v _29547__rebuild_0/X (sg13g2_or2_1)
   0.1526    6.5636 ^ _29547__rebuild_1/Y (sg13g2_nand2_1)
   ...
   0.2973    7.8083 v _29770__rebuild_0/X (sg13g2_or2_1)
   -0.3039   slack (VIOLATED)

With the neighbours free to move and the placement improved, 130 new cells
move more than 12 rows (the farthest by 90 um), and the partition's wire
length falls from 2.20 m to 1.93 m. The repair itself changes little. In
the partition it resized 21 cells and inserted 501 hold buffers, and it
cloned no gate and swapped no pin, because it stops where further steps
gain less than they cost in area.

.. table:: Worst slack, slow corner setup and fast corner hold (ns)

   ====================================  ==========  =========  =========  ========
   layout                                feedline    feedline   tracker    tracker
                                         setup       hold       setup      hold
   ====================================  ==========  =========  =========  ========
   frozen, flow, updated rules           +0.185      +0.100     -1.203     +0.062
   first ECO, flow, updated rules        -0.398      +0.118     +0.009     +0.113
   first ECO, sign-off, updated kit      -0.304      met        +0.008     +0.032
   ECO, flow, updated rules              +0.005      +0.120     +0.258     +0.099
   ECO, sign-off, updated kit            +0.044      +0.108     +0.204     +0.089
   ====================================  ==========  =========  =========  ========

The top is timed on the views of the ECO partition in both of its flow
rows. Its frozen database was rebuilt during this work (``5_route.odb``
digest 5b10ab1a8d80 before, cdbe44c70f7d now). On the earlier build the
same script met setup in the flow (+0.175 ns) but missed at sign-off by
0.012 ns on one channel path (``u_feedline_0/fb_shift[7]`` to
``u_frame_buffer``), and one repeater (``rebuffer941``) drove 308 fF
against the 300 fF limit. Both are repeaters on the long channel nets,
which the improved placement moves, so the top needs its sign-off run
again whenever its frozen database changes.

The other forms that were tried on the partition ended worse in the flow.
A free legalization without the improvement step ended at -0.70 ns, and
the second o21ai form with every unchanged cell locked at -0.69 ns. An
unbounded improvement in every repair round moved 13,000 to 16,000 cells a
round, and six rounds did not settle (-0.28 to -0.02 ns). Without the
fanout limit on the second o21ai form, 12 nets carried up to 16 loads. A
general design repair in each round fixed those, but it also rebuilt the
reset tree, which then missed recovery by 0.26 ns.

Sign-off
--------

``signoff/feedline_eco.toml`` and ``signoff/tracker_eco.toml`` include the
locked limits of their level, read the layout on the updated technology
LEF, extract every corner with the updated rules, and compare the layout
with the frozen DEF for ports, pins, pin order and outline.

Whole runs of both configurations followed (``build/signoff/feedline_eco``
and ``build/signoff/tracker_eco``). The partition passed::

   PASS  frozen       4 of 4 items passed
   PASS  slack        43 of 43 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: ... power_mw=62.968 ... setup_slack_ns=0.044325 hold_slack_ns=0.10796
   SIGNOFF PASS feedline_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

The top was then rebuilt with the ring master fix of finding S11 and a
setup margin of 0.55 ns (run top-5), and the ECO ran again on it. Its first
whole run missed setup by 0.048 ns on ``u_feedline_1/rt_data[6]`` into the
arbiter, and two of the repair's buffers drove 338.7 and 328.3 fF against
their limit of 300 fF::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer467/Y 338.7 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.047822 ns (at least 0), u_feedline_1/rt_data[6] to u_retune_arbiter.beat_data[1][6]$_DFF_PP0_/D

The ECO's own extraction reads the top's channel paths about 0.07 ns better
than sign-off, so the top's rounds now go on until 0.1 ns of setup is left,
and each round also repairs capacitance. After three rounds the top's slack,
electrical and frozen checks passed, and its whole run gave:

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=276.83 ... setup_slack_ns=0.36011 hold_slack_ns=0.10303
   SIGNOFF PASS tracker_eco: 31 passed; not applicable: rebuilt, faults, record

Sign-off counted, against the frozen top of run top-5, 5,634 cells added,
2,709 removed, 394 resized and 6,912 moved, with 16,043 nets routed again.
The static drop at the top is 0.97% against 1.0% and the power 276.8 mW,
4.1 mW over the frozen top. The top's DRC ran the kit's main rules only, as
for the frozen top.

The ECO on the release design (rel-1)
-------------------------------------

The design changed after run eco-2: the projector is shared by the lanes,
the normalizer is smaller and the strip has a new budget. ``make signoff``
ran the ECO again on the frozen databases of run rel-1 (commit 03ab88a).
Two changes to the script came with it. After each round's repair, a net
with more loads than the library's fanout limit of 8 has its farthest loads
moved behind one new ``sg13g2_buf_2``; a first ECO of the new partition had
left one buffer with 9 loads, and capacitance repair over the whole
partition, the other cure, had taken its setup to -0.43 ns through the reset
tree and the read registers' wires. The top's rounds go on until 0.45 ns of
setup is left by the ECO's own reading, or for all four rounds, because
after one round sign-off read the sequencer's broadcast to ``u_feedline_0``
0.37 ns worse than the ECO did (-0.034 ns).

.. table:: Banned instances before the ECO, rel-1's frozen databases

   ====================  ==========  =============  =========================
   cell                  feedline    tracker's own  tracker, with 4 copies
   ====================  ==========  =============  =========================
   sg13g2_a21oi_1        896         121            3,705
   sg13g2_a221oi_1       286         80             1,224
   sg13g2_a22oi_1        2,243       2,026          10,998
   sg13g2_buf_16         33          12             144
   sg13g2_inv_16         5           24             44
   sg13g2_mux4_1         4           0              16
   sg13g2_o21ai_1        2,650       619            11,219
   all                   6,117       2,882          27,350
   ====================  ==========  =============  =========================

After the ECO no banned instance is left at either level.

.. table:: The ECO in run rel-1

   ===================================  ================  ================
   item                                 feedline_eco      tracker_eco
   ===================================  ================  ================
   cells rebuilt by the script          5,183             2,725
   repair rounds                        1                 4
   added (sign-off's frozen check)      10,847            5,925
   removed                              5,774             3,270
   resized                              2,463             1,161
   moved                                14,773            6,779
   nets routed again                    30,480            16,663
   setup, slow corner (sign-off)        +0.014 ns         +0.385 ns
   hold, fast corner (sign-off)         +0.062 ns         +0.114 ns
   static IR drop (sign-off)            0.12%             0.98%
   power on the workload                63.6 mW           279.1 mW
   ===================================  ================  ================

.. table:: Distance moved by the cells that the ECO kept, rel-1

   ==========  =======  ========  ===============  ==============================  ================
   level       moved    median    95th percentile  largest                         over two rows
   ==========  =======  ========  ===============  ==============================  ================
   feedline    12,160   5.22 um   22.56 um         207.36 um (``rebuffer4979``)    821
   tracker     5,951    7.62 um   48.00 um         245.04 um (``rebuffer600``)     715
   ==========  =======  ========  ===============  ==============================  ================

As in run eco-1, most moves are short slides along the rows around the
rebuilt cells, and the largest are repeaters carried along their rows by the
placement's improvement. Sign-off counts 2,613 more moved cells in the
partition than the script, and 828 more at the top. In eco-1 part of that
difference was cells mirrored in place; in rel-1 it was not traced. The ECO
partition keeps only 0.014 ns of setup at the slow corner, on the ring
node's DF write into lane 0's gradient SRAM (``u_ring_node.df_valid[0]`` to
the macro's ``A_DIN[41]``).
