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
the fast corner. ring_clk may stop while no host request is outstanding and
while ``ring_rst_n`` is held. The clk domain does not need it.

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

``make LEVEL=tracker views`` builds the views of the frozen database,
``make LEVEL=tracker eco-views`` those of the database after the kit-update
ECO and ``make LEVEL=tracker fix-views`` those of the database after the
metal-only PAUSE fix, and the same with ``LEVEL=feedline`` for the
partition, whose views serve the top's own flow. The chip needs those of
``tracker``, and from release 1.3 on those of the fixed database, which is
the one that goes to the foundry. Each timing view
is written in a session of its own, one corner at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - File in ``build/tracker/views/`` (ECO: ``build/tracker_eco/views/``,
       fix: ``build/tracker_fix/views/``)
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

The ECO's and the fix's views are read with the updated technology LEF,
and their SPEF comes from the updated extraction rules. The fixed top's
views are written on the fixed partition's views. The corners scale the nominal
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
kit update, and only on release 1.2's: the fix stage reads the content
digests of that database's DEF and GDS from ``runs/start_digests.txt`` and
stops when the database in ``build/LEVEL_eco/`` differs. The GDS is compared
with the time stamps of the library and its structures set to zero
(``scripts/db_digest.py``).

The fix file has one connection a line. ``fix_connect CELL PIN NET`` puts a
pin on a net (a spare input leaves its tie net), and ``fix_disconnect CELL
PIN`` leaves a pin open. A net of the design is named as the netlist writes
it. A plain name that the design lacks makes a new net, and any other name
that the design lacks stops the stage. ``make LEVEL=feedline metal-fix`` runs
``eco/metal_fix.tcl`` on a copy of ``build/feedline_eco/6_finish.odb`` in
``build/feedline_fix/``: it makes the connections, routes only the touched
nets again, checks antennas, extracts and reports timing, and writes the
database, netlist, GDS and hand-off views. It stops with an error if any cell
has changed master, place or orientation, fill included. The same target with
``LEVEL=tracker`` builds the top's fixed database from its ECO database on
the fixed partition's views. The top has no fix file of its own, so its cells
and wires are left as they are and only its GDS is merged again with the
fixed partition.

The fix's sign-off configurations, ``feedline_fix`` and ``tracker_fix``, are
copies of the ECO configurations whose files are those of
``build/LEVEL_fix/``, with the patched RTL's synthesized netlist as ``synth``,
and a frozen table from the ECO database. At the partition it keeps the ports,
pins, pin order, outline and base layers, and the supply grid's TopVia1 and
TopMetal1; the fix may change Metal1 to Metal5 and Via1 to Via4. At the top it
also keeps the netlist and every layer. ``layers`` in sign-off's frozen table
names the layers that must not change.

The PAUSE fix
~~~~~~~~~~~~~

The fix of release 1.3 adds PAUSE (chapter Interface, Partition registers) to
each partition. ``scripts/derive_fix.py`` derives it and writes
``eco/feedline_pause.tcl``. It simulates the synthesized netlists of the
released and the patched RTL and the ECO database with shared random values of
every register and input, and finds:

* one added register, ``u_ring_node.cfg_pause``, and none removed;
* 272 registers whose next state changes when PAUSE is 1, and none when it
  is 0: ``u_ring_node.data[16]``, which reads PAUSE back, and 271 that follow
  the request that cycle 12 issues (the lane queues, the link, ``state_13``
  and the retune counts);
* the THRESHOLD write enable and read select among the ECO database's nets;
* that holding each lane's ``issue_ok_11`` register
  (``g_lane[L].g_active.u_lane.control_11[0]``) low gives the patched next
  state of all 271. That register has one logic load in each lane, so one
  gate a lane serves;
* that with ``test_mode`` at 1 only the read-back differs, since PAUSE holds
  no request in test mode.

.. list-table:: Spares that the PAUSE fix takes in each partition
   :header-rows: 1
   :widths: 8 14 26 52

   * - Cluster
     - Kind
     - Name
     - Use
   * - 20
     - ``dfrbp_2``
     - ``spare_20_dfrbp_2_0``
     - PAUSE register: D ``pause_next``, Q ``pause``, Q_N ``pause_n``, CLK on
       leaf ``clknet_leaf_241_clk``, RESET_B on ``reset_460_net``
   * - 20
     - ``mux2_2``
     - ``spare_20_mux2_2_0``
     - load and hold: S on the THRESHOLD write enable ``net1480``, A1 on
       ``u_ring_node.data[16]``, A0 on ``pause``
   * - 20
     - ``a21o_2``
     - ``spare_20_a21o_2_0``
     - read-back: A1 on the THRESHOLD read select ``_06067_``, A2 on
       ``pause``, B1 on ``_11532_``, X to the D pin of ``data[16]``
   * - 20
     - ``buf_4``
     - ``spare_20_buf_4_0``
     - buffers the ``test_mode`` port, 110 µm north of the cluster, as
       ``test_mode_buffered``
   * - 20
     - ``nor2_2``
     - ``spare_20_nor2_2_0``
     - ``pause_issue``, PAUSE while ``test_mode`` is 0, from ``pause_n`` and
       ``test_mode_buffered``
   * - 20
     - ``inv_2``
     - ``spare_20_inv_2_0``
     - ``pause_issue_n``
   * - 14
     - ``a21o_2``
     - ``spare_14_a21o_2_0``
     - lane 1's ``issue_ok_11`` (``net1772``) and ``pause_issue_n``, X to
       ``_13141_`` pin B
   * - 14
     - ``buf_4``
     - ``spare_14_buf_4_0``
     - repeats ``pause_issue_n`` as ``pause_issue_far`` to cluster 5
   * - 5
     - ``a21o_2``
     - ``spare_05_a21o_2_0``
     - lane 0's ``issue_ok_11`` and ``pause_issue_far``, X to ``_13088_``
       pin A

Three connections of the design are cut and joined again: ``_13088_`` pin A
and ``_13141_`` pin B leave the ``issue_ok_11`` nets of lanes 0 and 1 for
``issue_ok_0_paused`` and ``issue_ok_1_paused``, and the D pin of
``u_ring_node.data[16]`` leaves ``_11532_`` for ``pause_read``. Ten new nets
are made, and 28 nets are routed again, among them the clock leaf and the
reset net that the PAUSE register joins and the ``test_mode`` port's net. Each added load leaves its net at
eight loads or fewer.

Cluster 20 stands beside the ring node, 62 µm from ``data[16]`` and the
THRESHOLD decode, so the register, its load mux and the read-back gate go
there. The gate of each lane goes to the cluster nearest its one load: the
issue logic of lane 0 stands near lane 0's queue in the south, and cluster 5
is 93 µm from it; cluster 14 is 52 µm from lane 1's load. The clusters placed
for ``u_tracker_datapath`` (18 and 19) are 170 µm and more from either load.
``pause_issue_n`` runs 330 µm to cluster 14 and, through the buf_4 there,
another 570 µm to cluster 5. The paths that the fix joins keep their slack at the
slow corner under the updated kit (flow extraction of the fixed database):

.. list-table:: Worst setup slack through each joined pin, ns
   :header-rows: 1
   :widths: 40 20 20

   * - Pin
     - ECO database
     - Fixed database
   * - ``_13088_/A`` (lane 0 issue)
     - 1.787
     - 0.976
   * - ``_13141_/B`` (lane 1 issue)
     - 2.611
     - 2.187
   * - ``u_ring_node.data[16]/D`` (read-back)
     - 2.516
     - 2.228
   * - ``spare_20_dfrbp_2_0/D`` (PAUSE load)
     - none
     - 2.509

Hold slack through the same pins is 0.57 ns or more. The fix is repeated
exactly in the four copies, since they are one partition.

The PAUSE register is on no scan chain. It is reset by the core reset and is
clocked in shift, when its load enable follows the shifted ring node
registers, so its value at capture depends on the last shifted word. While
``test_mode`` is 1 it holds no request, so the issue logic of cycle 12 is
tested by scan as in release 1.2. Scan does not test the PAUSE register,
its load mux, the read-back gate's PAUSE input, the NOR's ``pause_n`` input,
nor stuck-at-1 of the gates' ``pause_issue_n`` inputs, which only a
functional mode shows. The production test therefore writes and reads back
THRESHOLD bit 16, and sees one issue with PAUSE at 0 and none with PAUSE
at 1.

.. list-table:: Pool left after the PAUSE fix
   :header-rows: 1
   :widths: 34 22 22

   * - Cell
     - ``feedline``, each copy
     - ``tracker``, own
   * - ``sg13g2_dfrbp_2``
     - 41
     - 26
   * - ``sg13g2_nand2_2``
     - 42
     - 26
   * - ``sg13g2_nor2_2``
     - 41
     - 26
   * - ``sg13g2_inv_2``
     - 41
     - 26
   * - ``sg13g2_mux2_2``
     - 20
     - 13
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 21 each
     - 13 each
   * - ``sg13g2_a21o_2``
     - 18
     - 13
   * - ``sg13g2_buf_4``
     - 19
     - 13
   * - Free spares (tie cells aside)
     - 264 of 273
     - 169 of 169

``scripts/check_spares.py`` counts the fixed databases as well: the pool less
exactly the spares that the fix file takes, each taken spare connected as the
fix file says with its other inputs still tied, and no other spare connected.

165 MHz grade
-------------

The 165 MHz grade is a second layout of the block for a chip that runs clk at
6.060 ns. It takes the same slot: the outline, every signal pin with its
shape, layer and order, and the supply pins where the chip joins them are
those of the 155 MHz block, and sign-off's frozen tables of ``feedline_165``
and ``tracker_165`` hold the ports, pin shapes, pin order and outline to
release 1.2's frozen databases. Its RTL holds PAUSE (chapter Interface,
PAUSE), so it needs no metal fix, and its spare pool is whole. It is built
on the updated kit from synthesis on and holds no banned cell. Its RTL
leaves out SRAM accesses that nothing uses (chapter Specification, SRAM
accesses at 165 MHz), with the same ports, registers and retune latency, and
the two exceptions stated there.

.. list-table:: The 165 MHz grade for chip integration
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - clk
     - 6.060 ns, uncertainty 0.2 ns setup and 0.05 ns hold; ring_clk 50 ns,
       scan shift 40 ns, as at 155 MHz
   * - tone refresh
     - 322.3 kHz (165 MHz / 512)
   * - port budgets
     - as at 155 MHz: 2.6 ns on IQ, retune and modulation, 3.2 ns on the
       packetizer port, 22 ns on the ring
   * - power on the workload, typical corner
     - 209.1 mW for the block, each partition 45.1 mW, the top's own logic
       28.7 mW, by sign-off; counted access by access at every SRAM clock
       edge, 248.6 mW, 53.9 mW and 33.2 mW (run rel-15, chapter Physical
       design, Power of the grade)
   * - static IR drop, every strap fed at both ends
     - top 0.58% of the supply, against its share of 1.0%; partition 0.10%,
       against 2.0% (run rel-15)
   * - supply pins
     - the TopMetal2 pairs of the 155 MHz block at both ends of the strip and
       across the east end; over the partitions each strap is 14 um wide,
       widened by 4 um away from its partner
   * - build
     - ``make GRADE=165 LEVEL=feedline finish views``, then
       ``make GRADE=165 LEVEL=tracker finish views``
   * - views
     - ``build/tracker_165/views/`` (and ``build/feedline_165/views/``),
       the same files as in Hand-off views, with the grade's constraints
       ``constraints/tracker_165_func.sdc`` as ``tracker_func.sdc``

The chip's grid joins the straps at the strip's west and east edges as for
the 155 MHz block, and the straps' shapes there are unchanged. The wider
straps lie over the partitions only, where the chip routes nothing on
TopMetal2 over the block. The views are read with the updated technology
LEF, and their SPEF comes from the updated extraction rules.
