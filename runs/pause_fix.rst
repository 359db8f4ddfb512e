Run fix-1: PAUSE in metal only
==============================

Run fix-1 is the development build of release 1.3's metal-only fix. It starts
from release 1.2's ECO databases, found equal by digest to those of run rel-12
(``runs/repeat.rst``), and takes each step of the fix with the sign-off
command's checks and the own checks on the result.

The fix
-------

``scripts/derive_fix.py`` compares the synthesized netlists of the released
and the patched RTL and the partition's ECO database by simulation, and
writes ``eco/feedline_pause.tcl``::

   registers added: ['u_ring_node.cfg_pause']
   registers removed: []
   next state changed with PAUSE at 1: 272 registers
   THRESHOLD write enable: ['_06720_', 'net1480', 'net3235']
   THRESHOLD read select: ['_04604_', '_06067_']
   issue_ok_11 held low gives the patched next state of 271 registers
   spares taken: 9: spare_05_a21o_2_0 spare_14_a21o_2_0 spare_14_buf_4_0 spare_20_a21o_2_0
     spare_20_buf_4_0 spare_20_dfrbp_2_0 spare_20_inv_2_0 spare_20_mux2_2_0 spare_20_nor2_2_0

The metal-only stage made the 41 connections of the file, routed 28 nets
again with no router violation, and changed no cell::

   fix: 28 nets routed again, no cell changed

The chapter Integration (The PAUSE fix) lists the spares, the nets cut and
joined, and why those clusters. The top takes no change of its own: its
fixed DEF is byte for byte its ECO DEF, and only its GDS is merged again
with the fixed partition.

Results
-------

Sign-off's frozen check of ``feedline_fix`` against the partition's ECO DEF
gave 0 changes in ports, pins, pin order, outline, base layers, TopVia1 and
TopMetal1, with these figures::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

The whole run of ``feedline_fix`` passed every check but the record, which
has no row for a new configuration until a run with ``--record`` (run
rel-13 writes it). Its IR drop read 0.115% against 2.0%, and its power
64.7 mW on the workload.

.. list-table:: Before and after the fix, ECO databases of release 1.2 against the fixed databases
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ECO (rel-12)
     - Fixed (fix-1)
   * - partition setup, slow, sign-off
     - +0.133 ns
     - +0.133 ns
   * - partition hold, fast, sign-off
     - +0.136 ns
     - +0.136 ns
   * - worst setup through the joined pins, slow, flow
     - +1.787 ns (lane 0 issue)
     - +0.976 ns (lane 0 issue)
   * - flat timing of the hierarchy, setup and hold
     - +0.146 and +0.126 ns
     - +0.146 and +0.126 ns
   * - worst clock pin, slow, partition and top
     - 108.2 and 98.5 ps
     - 108.2 and 98.5 ps
   * - clock sinks of the partition
     - 3,319
     - 3,320 (the PAUSE register)
   * - free spares of the partition
     - 273
     - 264

The partition's worst setup path is the ECO's (+0.133 ns on the slow
corner), which the fix does not touch. The fix's own paths keep 0.98 ns or
more, and hold through them 0.57 ns or more.

What failed on the way
----------------------

A net of the design made anew. The first trial fix file named
``u_ring_node.data[16]`` with the netlist's escape, ``\u_ring_node.data[16]``.
The database holds the name without it, so the stage made a new net of that
name, and the PAUSE mux's load input floated::

   - \u_ring_node.data[16] ( spare_20_mux2_2_0 A1 ) + USE SIGNAL ;

Sign-off's equivalence failed (274 registers' next states differ), and so
did the extended spare check (``nothing drives it``). The stage now finds a
design net with or without its escape and makes a new net only for a plain
name that the design lacks; any other unknown name stops it.

Registers paired by name. Sign-off's equivalence pairs registers by name, and
the PAUSE register is the spare flop ``spare_20_dfrbp_2_0``, which a
metal-only fix can connect but not rename::

   note: 1 registers of the synthesised netlist have no partner: u_ring_node.cfg_pause
   note: 1 registers of the final netlist have no partner: spare_20_dfrbp_2_0

Renaming the instance in a copy of the DEF passed the frozen check's base
layers but counted one cell added and one removed, which the fix must not
have. ``feedline_fix`` lists ``u_ring_node.cfg_pause`` under
``[[retimed]]`` with that reason instead, and equiv and rtl then passed. The
project's own equivalence check, which does not pair registers, proved the
fixed netlist equal to the patched RTL.

The frozen table's layers. A first configuration listed Metal1 to Metal5 and
their vias, the layers that the fix uses, under ``layers``. Sign-off reads
that key as the layers that must not change, and failed each of them (16 to
22 changes on Metal1 to Metal3). The partition now keeps TopVia1 and
TopMetal1, the supply grid, and the top keeps every layer.

Scan reach of the issue logic. The independent review of the fix (chapter
Design review, P1) showed that a PAUSE register off the scan chains would
leave the issue compare of cycle 12 untestable by a pattern generator that
models it as unknown. PAUSE now holds no request while ``test_mode`` is 1,
in the RTL and in the fix, with three more spares of cluster 20. The fixed
partition then reads ``test_mode``, and sign-off's structure check failed on
the configuration's allowance for it as an unread input::

   fail listed: 1 [[allow]] names that match no finding: unread_input test_mode

``feedline_fix`` no longer lists it.

What was not checked
--------------------

No pattern generator was run, so the scan coverage of the fixed partition
is the review's reasoning, not a figure. The fix was made once on each level,
so the ECO's variance between builds (chapter Physical design) does not
apply to it: its start is fixed by digest.
