Integration
===========

The tracker is placed as one hard block in a 5:1 strip between the channelizer
to the south and the tone synthesizer to the north. The packetizer and the
host that owns the register ring connect at its east edge. It contains four
hardened ``feedline`` partitions, which are delivered inside the block and need
no separate instantiation.

Instantiation
-------------

The top has no parameters. LANES is a parameter of the partition, 1 or 2, and
is fixed at RTL freeze.

.. code-block:: systemverilog

   tracker u_tracker (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
     .ring_clk       (host_clk),
     .ring_rst_n     (host_rst_n),
     .test_mode      (test_mode),
     .scan_en        (scan_en),
     .scan_in        (tracker_scan_in),
     .scan_out       (tracker_scan_out),
     .iq_valid       (channel_valid),
     .iq_sync        (channel_sync),
     .iq_i           (channel_i),
     .iq_q           (channel_q),
     .retune_valid   (retune_valid),
     .retune_ready   (retune_ready),
     .retune_data    (retune_data),
     .mod_valid      (mod_valid),
     .mod_half       (mod_half),
     .pkt_valid      (pkt_valid),
     .pkt_ready      (pkt_ready),
     .pkt_data       (pkt_data),
     .pkt_sof        (pkt_sof),
     .ring_req_valid (host_req_valid),
     .ring_req_ready (host_req_ready),
     .ring_req_write (host_req_write),
     .ring_req_addr  (host_req_addr),
     .ring_req_wdata (host_req_wdata),
     .ring_rsp_valid (host_rsp_valid),
     .ring_rsp_ready (host_rsp_ready),
     .ring_rsp_rdata (host_rsp_rdata),
     .ring_rsp_error (host_rsp_error)
   );

The ports, their protocols and the register map are in the chapter Interface.
The synthesizer must take a ``mod_valid`` pulse in every cycle, because the
port has no ready. The host must program the synthesizer with the same Δf per
tone as the DF registers, and LATENCY with the delay from a command at the
north edge to the samples it affects at the IQ pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - func
     - shift
     - Note
   * - clk
     - 6.451 ns
     - 40 ns
     - Drives the partitions and every port except the host port
   * - ring_clk
     - 50 ns
     - 40 ns
     - Asynchronous to clk, drives the host port

Both clocks enter at the east edge. The chip clock tree must deliver them with
the port budgets below met at the slow corner (1.08 V, 125 °C), and hold at
the fast corner.

.. list-table:: Port budgets, func mode
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``iq_*``
     - 2.6 ns
     -
     - clk
   * - ``retune_*``, ``mod_*``
     - 2.6 ns
     - 2.6 ns
     - clk
   * - ``pkt_*``
     - 3.2 ns
     - 3.2 ns
     - clk
   * - ``ring_req_*``, ``ring_rsp_*``
     - 22 ns
     - 22 ns
     - ring_clk
   * - ``scan_in``, ``scan_out``
     - 1.3 ns
     - 1.3 ns
     - clk, chain 40 ring_clk

In shift mode the functional ports keep these budgets, and the scan ports
have 8 ns on both clocks. ``rst_n`` and ``ring_rst_n`` arrive at 0 ns with a
bound of 6 ns to their synchronizers. The port delays count from the mean
clock arrival at the registers, so each SDC sources ``at_mean_arrival`` from
the sign-off installation (``/opt/signoff/sdc.tcl``), and the chip's timing
run needs that file or its own equivalent.

Every port is characterized with an ``sg13g2_buf_4`` driver and a 20 fF load.
The IQ pins lead straight to the partitions' input registers, with no register
at the top.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside the block, so the chip may drive them from any source that is free of
glitches. Their minimum lengths, what each does alone, and when the ports
accept traffic again are given in the chapter Interface. After ``rst_n`` the
block needs its reset sweep before it accepts samples, and software may poll
STATUS.core_ready.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - Scan shift at 25 MHz on both clocks

``test_mode`` holds every reset synchronizer released, so the chip's scan
controller owns every flop. ``scan_en`` is the test enable of every clock gate.

Scan chains
-----------

The top has 46 chains, all on the east edge, shifted on the rising edge of
their clock with ``scan_en`` and ``test_mode`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Route
   * - 0 to 39
     - clk
     - west through segment i of each partition from ``u_feedline_3`` to
       ``u_feedline_0``, then back east through segment 40 + i
   * - 40
     - ring_clk
     - the top's ring_clk flops
   * - 41 to 45
     - clk
     - the top's own flops

Every chain holds one clock domain and has fewer than 600 flops (the
longest 460). The order of the segments is given under Scan chains in the
chapter Specification.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The block's
supply pins are TopMetal2 straps, which run the whole length of the strip.
The top drops these straps onto the partitions' supply pins on TopMetal1 and
builds its own grid of Metal1 rails, Metal4 and TopMetal1 straps in the
channels and the east end. The static IR drop is shared out as 1.0% of the
supply in the top and 2.0% in each partition, 3% in sum, measured from the
block's pins.

The chip's grid must feed every TopMetal2 strap at both ends of the strip, at
its west edge (x = 0) and its east edge (x = 5,916 um). The top's sign-off
drop (0.97% of the supply after the ECO) is computed with every strap fed at
both ends, and a strap fed at one end only does not hold the top's share.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Partition
     - Top
   * - Metal1 to Metal5
     - signals, Metal5 supply straps
     - signals in the channels and the east end
   * - TopMetal1
     - supply straps and supply pins
     - signals and supply straps
   * - TopMetal2
     - not used
     - supply only

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Pins
     - Edge
     - Place
   * - ``iq_*`` of lanes 2p and 2p + 1
     - south
     - under ``u_feedline_p``
   * - ``retune_*``, ``mod_*``
     - north
     - east end
   * - ``pkt_*``
     - east
     -
   * - ``ring_req_*``, ``ring_rsp_*``, ring_clk, ring_rst_n
     - east
     -
   * - clk, rst_n
     - east
     -
   * - ``scan_*``, test_mode
     - east
     -

The exact order and coordinates of the top's pins are in
``flow/tracker/pin_order.txt``, which the top's floorplan reads and chip
integration places against. Each line gives an edge, a layer, the first pin's
offset along that edge from the south-west corner (um), the pitch (um) and the
pins in order. ``make layout-checks`` holds the frozen and the ECO layout of
each level to its pin order file.

Hand-off views
--------------

``make LEVEL=tracker views`` builds the views of the frozen database and
``make LEVEL=tracker eco-views`` those of the database after the kit-update
ECO, and the same with ``LEVEL=feedline`` for the partition, whose views
serve the top's own flow. The chip needs those of ``tracker``. Each timing view
is written in a session of its own, one corner at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - File in ``build/tracker/views/`` (ECO: ``build/tracker_eco/views/``)
     - Content
   * - GDS
     - ``tracker.gds``
     - Layout, the partitions and SRAMs merged in
   * - LEF
     - ``tracker.lef``
     - Abstract with pins, supply pins and obstructions
   * - Liberty
     - ``tracker_slow.lib``, ``tracker_typ.lib``, ``tracker_fast.lib``
     - Timing model per corner
   * - Netlist
     - ``tracker.v``
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - ``tracker_slow.spef``, ``tracker_typ.spef``, ``tracker_fast.spef``
     - Extracted parasitics per corner
   * - SDC
     - ``tracker_func.sdc``, ``tracker_shift.sdc``
     - Constraints of the func and shift modes, copies of
       ``constraints/tracker_*.sdc``
   * - Pin order
     - ``tracker_pin_order.txt``
     - Copy of ``flow/tracker/pin_order.txt``

The ECO's views are read with the updated technology LEF, and their SPEF
comes from the updated extraction rules. The corners scale the nominal
extraction by 1.12 (slow) and 0.88 (fast).

Kit-update ECO
--------------

The ECO database is rebuilt from the frozen one by make, partition first,
because the top's ECO is placed on the ECO partition's views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make kit-update``
     - The updated technology LEF and extraction rules, and the list of
       banned cells, under ``build/kit_eco/``
   * - ``make LEVEL=feedline eco``
     - ``build/feedline_eco/``: ``eco/eco.tcl`` on a copy of the frozen
       ``6_finish``, then its GDS, views and banned-cell count
   * - ``make LEVEL=tracker eco``
     - ``build/tracker_eco/``, the same for the top
   * - ``make LEVEL=... eco-equivalence``
     - The ECO netlist proved equal to the RTL
   * - ``make layout-checks``
     - The project's own checks of both databases, among them the macro
       placement and pin order against the frozen layout

The frozen database is never written by these targets. The ECO keeps the
frozen outline, pins and macro placement.

Spare cells and metal-only fixes
--------------------------------

Both levels hold a pool of spare cells, so that a fix of a few gates and one
or two flops can be made in metal only. The physical design document derives
the mix and the pitch. Every spare is named ``spare_NN_CELL_K``, where NN is
its cluster, and is found by the pattern ``spare_*``. Its inputs are tied low
by the cluster's tie cells, ``spare_NN_tie_K``, on nets ``spare_NN_tied_K``,
and its outputs are open. The spare flops' clock, data and reset are tied as
well, and the flops are on no scan chain.

.. list-table:: Pool of each level, the same in the frozen and the ECO database
   :header-rows: 1
   :widths: 34 22 22

   * - Cell
     - ``feedline``, each copy
     - ``tracker``, own
   * - ``sg13g2_dfrbp_2``
     - 42
     - 26
   * - ``sg13g2_nand2_2``
     - 42
     - 26
   * - ``sg13g2_nor2_2``
     - 42
     - 26
   * - ``sg13g2_inv_2``
     - 42
     - 26
   * - ``sg13g2_mux2_2``
     - 21
     - 13
   * - ``sg13g2_xor2_1``
     - 21
     - 13
   * - ``sg13g2_xnor2_1``
     - 21
     - 13
   * - ``sg13g2_a21o_2``
     - 21
     - 13
   * - ``sg13g2_buf_4``
     - 21
     - 13
   * - ``sg13g2_tielo``
     - 84
     - 52
   * - Clusters, cells, area
     - 21, 357, 5,753 µm²
     - 13, 221, 3,562 µm²

The clusters stand at these places, given as the centre of the cluster and
the bottom of its upper row, in µm from the level's origin
(``build/LEVEL/reports/spares.txt``).

.. list-table:: Clusters of ``feedline``
   :header-rows: 1
   :widths: 12 30 58

   * - Clusters
     - Placed for
     - Places (x, y)
   * - 00 to 17
     - grid of 3 by 6
     - x 881.1, 1073.4 and 1265.6, y 94.5, 275.9, 457.4, 635.0, 816.5
       and 997.9, by rows from the south-west
   * - 18, 19
     - ``u_tracker_datapath``
     - (1074.9, 790.0), (1223.3, 676.6)
   * - 20
     - ``u_ring_node``
     - (1050.0, 979.0)

.. list-table:: Clusters of ``tracker``
   :header-rows: 1
   :widths: 12 30 58

   * - Clusters
     - Placed for
     - Places (x, y)
   * - 00 to 03
     - grid, between the frame buffer SRAM columns
     - x 5702.4, y 98.3, 294.8, 491.4 and 691.7
   * - 04 to 09
     - grid, above the SRAMs
     - x 5560.0, 5702.4 and 5844.8, y 888.3 and 1084.9
   * - 10
     - ``u_sequencer``
     - (5704.8, 786.2)
   * - 11
     - ``u_retune_arbiter``
     - (5660.6, 1020.6)
   * - 12
     - ``u_ring_master``
     - (5838.9, 982.8)

Making a fix
~~~~~~~~~~~~

A fix is made on the ECO database, which is the database of record after the
kit update. Its new logic is worked out against the fixed RTL by hand, from
the spares nearest to the cells that it changes, and written as a fix file
with one connection on each line. In this form a NAND of cluster 13 is put
in front of a register's data input (NET_A, NET_B and REGISTER stand for the
names in the database):

.. code-block:: tcl

   fix_connect spare_13_nand2_2_0 A NET_A
   fix_connect spare_13_nand2_2_0 B NET_B
   fix_connect REGISTER D spare_fix_0
   fix_connect spare_13_nand2_2_0 Y spare_fix_0

``fix_disconnect CELL PIN`` leaves a pin open.

``make LEVEL=feedline metal-fix FIX=eco/fixes/NAME.tcl`` runs
``eco/metal_fix.tcl`` on a copy of ``build/feedline_eco/6_finish.odb`` in
``build/feedline_fix/``: it makes the connections (a spare input leaves its
tie net, a net that does not exist yet is made), routes only the touched nets
again, checks antennas, extracts and reports timing, and writes the database,
netlist and GDS. It stops with an error if any cell has changed master, place
or orientation, fill included, so the fix changes the wires and vias only: Metal1
to Metal5 and Via1 to Via4 in the partition, and up to TopMetal1 and TopVia1
at the top. Cells, fill and every layer below Metal1 stay as they are, and so
do the wires of the nets that the fix does not touch, apart from what the
router moves beside the new wires. The same target with ``LEVEL=tracker``
fixes the top on the ECO partition's views. A partition fix changes the
partition's GDS and timing views, so the top's GDS is merged again with the
fixed partition, and its timing is read again on the fixed views.

The fix's sign-off configuration is a copy of ``signoff/LEVEL_eco.toml`` whose
files are those of ``build/LEVEL_fix/`` (the resynthesized RTL's netlist for
``synth``), with a frozen table that holds the base layers of the ECO
database:

.. code-block:: toml

   [frozen]
   start = "build/feedline_eco/6_finish.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
   reason = "a metal-only fix: spares are connected anew and only their nets are routed again"

``base_layers`` fails on any cell added, removed, resized or moved, fill
included. The fix stage was tried on a copy of the partition's ECO database
with a trial connection of two spares, which was not kept: four nets were
routed again with no router violation, and no cell changed.
