Kit update ECO: starting count of banned cells
==============================================

The kit update bans seven cells: sg13g2_mux4_1, sg13g2_a21oi_1,
sg13g2_a22oi_1, sg13g2_a221oi_1, sg13g2_o21ai_1, sg13g2_buf_16 and
sg13g2_inv_16. Before the ECO touches anything, ``make count-banned``
counts their instances in each level's routed database. The top counts
its own instances and adds the partition's count once for each of its
four copies, since every copy is an instance of the same hardened
partition.

The counts below are those of the design frozen before the area attempts.
The released design (run rel-1) starts from 6,117 in the partition, 2,882 in
the top's own logic and 27,350 with the four copies, listed in the record
Kit update ECO.

Run
---

The update itself was written by ``make kit-update`` into
``build/kit_eco/`` and checked against the installed platform. Its
check reported 10 capacitances scaled in the technology LEF and 838 in
the extraction rules, all in layers 1 to 5, with no other difference.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - sha256
   * - feedline
     - ``build/feedline/5_route.odb``
     - dd3c4f09fd98
   * - tracker
     - ``build/tracker/5_route.odb``
     - e929b4004e7d

Both databases were built from commit fa00d48. The input digests of
every stage up to routing match the RTL, constraints and flow scripts
of that commit, and the top was placed against the partition views of
the same partition build.

Lines from the report::

   banned instances of tracker in build/tracker/5_route.odb
   cell                  tracker   u_feedline_0   u_feedline_1   u_feedline_2   u_feedline_3      total
   sg13g2_a22oi_1           2030           2688           2688           2688           2688      12782
   all banned with 4 partition copies: 33431

Counts
------

.. list-table::
   :header-rows: 1

   * - cell
     - feedline
     - tracker own
     - tracker with four partitions
   * - sg13g2_a21oi_1
     - 1,324
     - 135
     - 5,431
   * - sg13g2_a221oi_1
     - 192
     - 82
     - 850
   * - sg13g2_a22oi_1
     - 2,688
     - 2,030
     - 12,782
   * - sg13g2_buf_16
     - 38
     - 7
     - 159
   * - sg13g2_inv_16
     - 0
     - 33
     - 33
   * - sg13g2_mux4_1
     - 3
     - 0
     - 12
   * - sg13g2_o21ai_1
     - 3,388
     - 612
     - 14,164
   * - all seven
     - 7,633
     - 2,899
     - 33,431

The drive-1 AND-OR-invert and OR-AND-invert cells make up over 99% of the
partition's banned instances, so the ECO is mostly a remapping of
logic rather than a resizing of buffers. Every one of these instances
must be gone from both databases before the ECO can sign off.

Signed-off databases
--------------------

The databases that later passed their whole sign-off runs (fl-3 and top-4,
commit 33c4779) count 7,658 banned instances in the partition and 2,881 of the
top's own, 33,513 with the four partition copies:

.. list-table::
   :header-rows: 1

   * - cell
     - feedline
     - tracker own
     - tracker with four partitions
   * - sg13g2_a21oi_1
     - 1,314
     - 118
     - 5,374
   * - sg13g2_a221oi_1
     - 193
     - 88
     - 860
   * - sg13g2_a22oi_1
     - 2,705
     - 2,043
     - 12,863
   * - sg13g2_buf_16
     - 36
     - 6
     - 150
   * - sg13g2_inv_16
     - 6
     - 9
     - 33
   * - sg13g2_mux4_1
     - 3
     - 0
     - 12
   * - sg13g2_o21ai_1
     - 3,401
     - 617
     - 14,221
   * - all seven
     - 7,658
     - 2,881
     - 33,513
