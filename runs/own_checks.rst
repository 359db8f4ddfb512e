Own checks on the signed-off layouts
====================================

``make layout-checks`` ran the project's own checks on the layouts of runs
fl-3 and top-4 (commit 33c4779), with each check's expected failure on a bad
input::

   1 open, listed in signoff/pending
   17 passed, 0 failed

The open item is the partition's starting utilization, 67.1% against 62%.
Every other floorplan target holds: SRAM orientation and column, keep-outs,
pin sides, routing layers, the outline of 6.999 mm², and the scan chains (80
segments of at most 58 flops in the partition, 46 chains at the top, one clock
domain each, the longest 460 flops). The scan shift simulation shifts a
pattern through every chain of both levels, the four-state reset simulation
shows no unknown control output after reset in the RTL and the netlists of
both levels, both last netlists are proved equal to the RTL, and no two
TopMetal2 straps wider than 5 µm run closer than 5 µm.

Flat timing
-----------

The top's netlist with the four partition netlists, each copy with its own
parasitics, against the top timed through the partitions' Liberty views
(``build/checks/timing``). Slack in ns.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flat
     - setup, views
     - hold, flat
     - hold, views
   * - func, slow
     - +0.109
     - +0.109
     - +0.164
     - +0.248
   * - func, fast
     - +2.173
     - +2.065
     - +0.032
     - +0.051
   * - shift, slow
     - +2.947
     - +2.639
     - +0.164
     - +0.248
   * - shift, fast
     - +4.806
     - +4.698
     - +0.032
     - +0.051

Hold at the fast corner is 19 ps worse flat than through the views, since the
views leave out the spread of the partitions' own clock trees. Both pass.

An earlier run of the same script, on the layouts before top-3, read
-5.06 ns in shift mode on ``scan_in[40]``: that chain holds the ring_clk flops
but its ports were timed against clk. The shift constraints now time
``scan_in[40]`` and ``scan_out[40]`` against ring_clk.
