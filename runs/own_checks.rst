Own checks on the signed-off layouts
====================================

``make layout-checks`` ran the project's own checks as the last step of
``make signoff`` in run rel-12 (commit 5b2a476), on the frozen and the ECO
layouts of both levels, with each check's expected failure on a bad input::

   48 passed, 0 failed

Release 1.2 adds the spare pool check (every cluster holds the mix, inputs
on the pool's own ties, outputs open, no spare on a scan net, the ECO's pool
where the frozen one stands) and the clock slew check (every pin of the
clock network, both modes, every corner, 135 ps at the slow corner and
150 ps at the others), each at all four databases, and each with a bad input that it refuses. The
partition starts at 60.7% with its scan flops and the pool. The rest of
this record describes run rel-1, whose checks the later runs repeat.

Every floorplan target held as the check then counted it: the partition
started at 61.3% utilization of its synthesized netlist before scan. The
check now counts the floorplan's cells, scan flops included, and fails on the
same layout at 65.3%. The SRAM orientation and column, keep-outs, pin sides, routing layers, the
outline of 6.999 mm², the bus channel (at most 66.5% of its free tracks, at
the east edge of ``u_feedline_3``) and the scan chains (80 segments in the
partition, 46 chains at the top, one clock domain each) hold. The scan shift
simulation shifts a pattern through every chain of both levels, frozen and
ECO; the four-state reset simulation shows no unknown control output after
reset in the RTL and in the frozen and ECO netlists of both levels; both
last netlists are proved equal to the RTL; no two TopMetal2 straps wider
than 5 µm run closer than 5 µm, frozen or ECO; the ECO keeps every macro's
location, orientation and status and every pin of the pin order, and leaves
no banned cell.

Flat timing
-----------

The top's netlist with the four partition netlists, each copy with its own
parasitics, against the top timed through the partitions' Liberty views
(``make flat-timing`` and ``make flat-timing-eco``, run rel-1). Slack in ns.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flat
     - setup, views
     - hold, flat
     - hold, views
   * - func, slow
     - +0.080
     - +0.081
     - +0.150
     - +0.186
   * - func, fast
     - +2.321
     - +2.275
     - +0.059
     - +0.059
   * - shift, slow
     - +2.924
     - +2.703
     - +0.150
     - +0.186
   * - shift, fast
     - +4.671
     - +4.625
     - +0.059
     - +0.059

The ECO hierarchy, the ECO top with the four ECO partitions under the
updated kit, reads:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flat
     - setup, views
     - hold, flat
     - hold, views
   * - func, slow
     - +0.181
     - +0.368
     - +0.230
     - +0.363
   * - func, fast
     - +2.204
     - +2.195
     - +0.070
     - +0.115
   * - shift, slow
     - +2.351
     - +2.295
     - +0.230
     - +0.363
   * - shift, fast
     - +4.544
     - +4.535
     - +0.070
     - +0.115

Flat and views agree within 0.05 ns in the functional mode of the frozen
design. On the ECO
design the flat setup at the slow corner is 0.19 ns below the views', on a
path inside the partitions, which the partition's own ECO run reads at
+0.014 ns. Every run passes.

An earlier run of the same script, on the layouts before top-3, read
-5.06 ns in shift mode on ``scan_in[40]``: that chain holds the ring_clk flops
but its ports were timed against clk. The shift constraints now time
``scan_in[40]`` and ``scan_out[40]`` against ring_clk.
