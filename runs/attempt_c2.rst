Strip budget, second derivation
===============================

The strip was derived once more from the layouts of run rel-1, to find any
core that the east end, the margins and the channels could still give the
partition. The outline stayed 5,916 x 1,183 µm. The change was taken
through synthesis, floorplan, placement and the flow's routing at both
levels, and was not adopted.

What each part could give
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - rel-1
     - attempt
     - limit
   * - west channel
     - 2.88 µm
     - 1.44 µm
     - the 40 scan turns share one vertical track, the die-edge track stays
       empty
   * - plain channels
     - 10.56 µm
     - 10.08 µm
     - 28 vertical wires at 70% of the tracks
   * - east end
     - 432.48 µm
     - 431.52 µm
     - the top's 205,176 µm² of cells at 75% density need 273,600 µm² of
       rows, which leaves 0.9%
   * - bus channel
     - 82.18 µm, 8 rows, 331 free tracks
     - 78.40 µm, 2 rows, 319 free tracks
     - 220 nets at ``u_feedline_3`` fill 69.0%; a second row taken off
       would leave 301 tracks, 73%
   * - south margin
     - 11.34 µm
     - 11.34 µm
     - its own TopMetal2 pair would overlap the partitions at 7.56 µm
   * - partition die
     - 1,362.24 x 1,089.48 µm
     - 1,363.20 x 1,093.26 µm
     -

The partition core grows by 6,191 µm² (0.42%). With every further lever
(narrower via arrays under the channel's power pair, one more width step)
the core would reach about 1.493 mm², about 64.5% on release 1.0's cells.

Results
-------

Flow's own reports, slow corner, 4 threads, on release 1.0's RTL.

============================================  ================  ================
Figure                                        rel-1             attempt
============================================  ================  ================
partition core                                1,476,798 µm²     1,482,989 µm²
starting utilization, scan flops counted      65.25%            64.98%
allowance for standard cells at 62%           356,532 µm²       360,370 µm²
partition placement setup, clk group          -0.35             -0.91
partition routed setup / hold                 +0.796 / +0.072   +0.421 / +0.091
bus channel tracks at ``u_feedline_3``        66.5%             68.3%
partition clock pins after the top's tree     1.106-1.129 ns    1.384-1.503 ns
top routed setup / hold                       +0.451 / +0.069   +0.283 / -0.037
router violations, both levels                0                 0
============================================  ================  ================

Placement slack of the partition moves by up to 1.2 ns between placement
seeds at either size (-0.18 to -1.39 ns at rel-1's size, -0.52 to -0.95 ns at
the new one), so the placement figures neither favour nor rule out the
change. With rel-1's partition views stretched to the new size, the top's
routed setup was +0.439 ns, nearly rel-1's. The loss to +0.283 ns came from
the rebuilt partition, whose clock pins the top's tree reached 0.3 to
0.4 ns later.

The quarter point that the strip gives is not needed once the partition's
sent record is recomputed (``runs/sent_record.rst``), and it would leave the
bus channel three nets below its 70% budget and the east end 0.9% above its
density. It was not adopted. Sign-off, the top's IR drop with the channel
rows fed by three rails in place of nine, the ECO and CI were not run on
this layout.
