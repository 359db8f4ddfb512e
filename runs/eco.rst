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
   mux4_1           mux2_1 three times                          S1
   ===============  ==========================================  ===============================

The later inputs are taken from the setup slack of the frozen layout under
the updated extraction rules. The C1 recipe serves the carry chains of
a221oi, which run through C1. The new cells start at the place of the cell
that they replace and are legalized by the detailed placer while every
unchanged cell is locked. The changed nets lose their wires and are routed
again incrementally.

Timing is then repaired in rounds, each with the setup margin of 0.15 ns
(top 0.4 ns) and the hold margin of 0.1 ns of the frozen flow. A round
repairs on the extracted wires of the last route, with estimates only on
the nets that it changes, routes those nets again, fills, writes the
layout, and extracts it with the updated rules. The capacitance is scaled
by 1.12 at the slow corner and 0.88 at the fast corner, as in the timing
views and in sign-off. The flow then reads the partition's setup about
0.1 ns worse than sign-off does. The rounds stop when setup and hold are
met, or after four.

The equivalence check of the flow proves the ECO netlist of each level
equal to the RTL (``make LEVEL=feedline eco-equivalence``, and the same for
the tracker).

Banned cells
------------

``make LEVEL=... eco`` counts the banned instances with
``scripts/count_banned.tcl`` and fails unless none is left. The counts
before the ECO are taken on the frozen ``6_finish.odb`` (``5_route.odb``
digests 08c3b1447b04 and 5b10ab1a8d80), a later build than the one that
the starting count used, so they differ from it slightly.

.. table:: Banned instances before and after the ECO

   ===============  ==========  ===========  ============  ===========
   cell             feedline    top's own    top with      after, every
                                             four copies   level
   ===============  ==========  ===========  ============  ===========
   a21oi_1          1,314       118          5,374         0
   a221oi_1         193         88           860           0
   a22oi_1          2,705       2,043        12,863        0
   buf_16           36          6            150           0
   inv_16           6           9            33            0
   mux4_1           3           0            12            0
   o21ai_1          3,401       617          14,221        0
   all seven        7,658       2,881        33,513        0
   ===============  ==========  ===========  ============  ===========

Instances changed
-----------------

A changed instance is counted against the frozen database, fill left out.
Resized cells keep their name and take another cell, which includes the
1,356 and 133 cells resized for the ban. Removed cells are the rebuilt
banned cells and the buffers that the repair took out. Added cells are the
cells of the recipes, the repair's buffers and the antenna diodes. Moved
cells kept their cell and were moved by the timing repair.

.. table:: Instances changed by the ECO

   ==========  =========  ========  ========  ========
   level       resized    removed   added     moved
   ==========  =========  ========  ========  ========
   feedline    1,503      6,302     13,354    136
   tracker     302        2,748     5,719     253
   ==========  =========  ========  ========  ========

In the partition, 1,276 of the 2,705 a22oi and 50 of the 193 a221oi have
their pairs exchanged, and 105 a221oi take the C1 recipe. The legalizer
moved 614 of the new cells more than 12 rows, the farthest by 128 um,
because every unchanged cell stays in place.

Timing
------

.. table:: Worst slack, slow corner setup and fast corner hold (ns)

   ====================================  ==========  =========  =========  ========
   layout                                feedline    feedline   tracker    tracker
                                         setup       hold       setup      hold
   ====================================  ==========  =========  =========  ========
   frozen, sign-off, installed kit       +0.431      +0.085     +0.079     +0.051
   frozen, flow, updated rules           +0.185      +0.100     -1.084     +0.072
   ECO, flow, updated rules              -0.398      +0.118     +0.009     +0.113
   ECO, sign-off, updated kit            -0.304      met        +0.008     +0.032
   ====================================  ==========  =========  =========  ========

The top's frozen layout misses by 1.08 ns on the ECO partition's views
before its own repair, and the repair closes it. The partition does not
close. Its rounds end at about -0.4 ns with 135 to 200 failing endpoints.
The worst paths run through the projector's datapath and from the lane
accumulators to ``u_link.rt_data``, and each passes three or four rebuilt
cells, which add 0.15 to 0.25 ns each, besides the longer wires of the
cells that were moved far. Lines from the report::

   g_lane[0].g_active.u_lane.u_projector.mantissa[3]$_DFF_PN0_/CLK
   ...
   0.272    4.294 ^ _31249__rebuild_0/X (sg13g2_and2_1)
   0.063    4.358 v _31249__rebuild_1/Y (sg13g2_a21oi_2)
   ...
   0.232    7.102 v _31360__rebuild_0/X (sg13g2_or2_1)
   0.089    7.191 ^ _31360__rebuild_1/Y (sg13g2_nand2_2)
   ...
   g_lane[0].g_active.u_lane.u_projector.scaled[24]$_DFF_PN0_/D

Other forms were tried on the partition and ended worse. Repair on
global-route estimates found no global route for 12,948 routed nets, read
them without wires, and was taken back once timed in full (-3.16 ns after
routing). Repair on placement estimates ended at -1.72 ns. An o21ai recipe
with a late A input on an a21oi_2 (and2_1 and a21oi_2) was used where that
input's slack was under 1.0 ns or 0.5 ns, and ended at -0.35 and -0.39 ns
in the flow, because its larger cells were moved further. The repair stops
with a note that further steps gain less than they cost in area. The
layout tool's own setting for that trade is a tool option, which belongs
with the tool settings. It was tried once in a scratch copy of the script
and ended at -0.41 ns after four rounds.

Sign-off
--------

``signoff/feedline_eco.toml`` and ``signoff/tracker_eco.toml`` include the
locked limits of their level, read the layout on the updated technology
LEF, extract every corner with the updated rules, and compare the layout
with the frozen DEF for ports, pins, pin order and outline.

The partition's whole run fails on setup at the slow corner::

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.30392 ns (at least 0),
         g_lane[0].g_active.u_lane.acc_10[1]$_DFF_PN0_/Q to
         g_lane[0].g_active.u_lane.clamp_11[5]$_DFF_PN0_/D; 218 of 9810
         endpoints miss, by 31.61 ns in all

Every other finished check of that run passed (lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, electrical, clocks, sdc, constrained, exceptions) except lvs.
Its GDS had been streamed with a relative path to the updated technology
LEF, which KLayout took from the DEF's folder, so it lost every wire and
via (``gds/wires``: 614,464 shapes missing, and 38,748 opens). The GDS
target now passes absolute paths, and a run of lvs alone on the new GDS
passes 10 of 10 items. DRC, record, levels, goals and the other project
checks had not finished when this record was written, so they are
unchecked here. The verdict of the partition is FAIL.

The top was checked only for slack, frozen, routing, placement and
electrical, on the views of the failing partition. Its own setup
(+0.008 ns) and hold (+0.032 ns) are met, and routing, placement,
electrical and frozen pass. Slack fails on the partition's view, whose
minimum period at the clock pin misses by 0.398 ns
(``min_period/func/slow_1p08V_125C`` at ``u_feedline_0/clk``). A whole run
of the top was not made, because its check of levels needs a passing
partition, and every other check of the top is unchecked.
