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
The top has 46 chains, all on the east edge. Chains 0 to 39 run west through
the four partitions and back east, and chains 40 to 45 hold the top's own
flops. Every chain holds one clock domain and has fewer than 600 flops. The
order of the segments is given under Scan chains in the chapter
Specification.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The block's
supply pins are TopMetal2 straps, which the chip's grid must reach. The top
drops these straps onto the partitions' supply pins on TopMetal1 and builds its
own grid of Metal1 rails, Metal4 and TopMetal1 straps in the channels and the
east end. The static IR drop is shared out as 1.0% of the supply in the top and
2.0% in each partition, 3% in sum, measured from the block's pins.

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

The exact order and coordinates are in the chapter Physical design.

Hand-off views
--------------

The Makefile builds each view for both levels, for the frozen database and for
the database after the kit-update ECO. The partition's views serve the top's
own flow. The chip needs those of ``tracker``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout, the partitions and SRAMs merged in
   * - LEF
     - Abstract with pins, supply pins and obstructions
   * - Liberty
     - Timing model at the slow and fast corners
   * - Netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - Extracted parasitics at the slow and fast corners
   * - SDC
     - Constraints for the func and shift modes
