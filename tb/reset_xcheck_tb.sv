`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 6.451;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 1500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic watching = 1'b0;
  int unknown_count = 0;
  int cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

`ifdef LEVEL_TRACKER
  logic        retune_valid;
  logic [39:0] retune_data;
  logic        mod_valid;
  logic        mod_half;
  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        pkt_sof;
  logic        ring_req_ready;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic        ring_rsp_error;
  logic [45:0] scan_out;

  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (46'd0),
    .scan_out       (scan_out),
    .iq_valid       (8'd0),
    .iq_sync        (8'd0),
    .iq_i           (128'd0),
    .iq_q           (128'd0),
    .retune_valid   (retune_valid),
    .retune_ready   (1'b1),
    .retune_data    (retune_data),
    .mod_valid      (mod_valid),
    .mod_half       (mod_half),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (1'b1),
    .pkt_data       (pkt_data),
    .pkt_sof        (pkt_sof),
    .ring_req_valid (1'b0),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (1'b0),
    .ring_req_addr  (15'd0),
    .ring_req_wdata (32'd0),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_ready (1'b1),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error)
  );

  wire [5:0] control = {retune_valid, mod_valid, pkt_valid, pkt_sof, ring_req_ready, ring_rsp_valid};
  localparam string NAMES = "retune_valid mod_valid pkt_valid pkt_sof ring_req_ready ring_rsp_valid";
`else
  logic        rt_valid;
  logic [11:0] rt_data;
  logic        fb_valid;
  logic        fb_lane;
  logic [7:0]  fb_tone;
  logic [15:0] fb_shift;
  logic        rn_out_valid;
  logic [15:0] rn_out_data;
  logic [79:0] scan_out;

  feedline dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (80'd0),
    .scan_out     (scan_out),
    .iq_valid     (2'd0),
    .iq_sync      (2'd0),
    .iq_i         (32'd0),
    .iq_q         (32'd0),
    .seq_active   (1'b0),
    .seq_half     (1'b0),
    .seq_first    (1'b0),
    .seq_last     (1'b0),
    .seq_blank    (1'b0),
    .seq_fresh    (1'b0),
    .seq_epoch    (3'd0),
    .seq_scale    (3'd0),
    .seq_rt_epoch (3'd0),
    .rt_valid     (rt_valid),
    .rt_data      (rt_data),
    .rt_credit    (1'b0),
    .rt_sent      (1'b0),
    .fb_valid     (fb_valid),
    .fb_lane      (fb_lane),
    .fb_tone      (fb_tone),
    .fb_shift     (fb_shift),
    .rn_in_valid  (1'b0),
    .rn_in_data   (16'd0),
    .rn_out_valid (rn_out_valid),
    .rn_out_data  (rn_out_data)
  );

  wire [2:0] control = {rt_valid, fb_valid, rn_out_valid};
  localparam string NAMES = "rt_valid fb_valid rn_out_valid";
`endif

  // watch from the end of the shortest reset on
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (watching && $isunknown(control)) begin
      unknown_count <= unknown_count + 1;
      if (unknown_count < 10)
        $display("unknown control output at cycle %0d: %b (%s)", cycle, control, NAMES);
    end
  end

  // both resets start with an edge, so that every flop sees its reset assert
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    if (unknown_count != 0) begin
      $error("%0d cycles with an unknown control output after reset", unknown_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
