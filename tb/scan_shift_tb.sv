`timescale 1ns/1ps

module scan_shift_tb;

`ifndef CHAINS
  `define CHAINS 80
`endif
`ifndef MAX_FLOPS
  `define MAX_FLOPS 600
`endif

  localparam int CHAINS = `CHAINS;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_FLOPS = `MAX_FLOPS;
  localparam int SEARCH = 2 * MAX_FLOPS;
  localparam int CYCLES = 2 * SEARCH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit   in_bits  [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];
  int failures = 0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

`ifdef LEVEL_TRACKER
  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .iq_valid       (8'd0),
    .iq_sync        (8'd0),
    .iq_i           (128'd0),
    .iq_q           (128'd0),
    .retune_valid   (),
    .retune_ready   (1'b0),
    .retune_data    (),
    .mod_valid      (),
    .mod_half       (),
    .pkt_valid      (),
    .pkt_ready      (1'b0),
    .pkt_data       (),
    .pkt_sof        (),
    .ring_req_valid (1'b0),
    .ring_req_ready (),
    .ring_req_write (1'b0),
    .ring_req_addr  (15'd0),
    .ring_req_wdata (32'd0),
    .ring_rsp_valid (),
    .ring_rsp_ready (1'b0),
    .ring_rsp_rdata (),
    .ring_rsp_error ()
  );
`else
  feedline dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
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
    .rt_valid     (),
    .rt_data      (),
    .rt_credit    (1'b0),
    .rt_sent      (1'b0),
    .fb_valid     (),
    .fb_lane      (),
    .fb_tone      (),
    .fb_shift     (),
    .rn_in_valid  (1'b0),
    .rn_in_data   (16'd0),
    .rn_out_valid (),
    .rn_out_data  ()
  );
`endif

  // lag of each chain, or -1 where no lag fits
  function automatic int chain_lag(int chain);
    for (int lag = 0; lag < SEARCH; lag++) begin
      bit fits = 1'b1;
      for (int t = SEARCH; t < CYCLES && fits; t++)
        fits = out_bits[chain][t] === logic'(in_bits[chain][t - lag]);
      if (fits)
        return lag;
    end
    return -1;
  endfunction

  // shift random bits in at the falling edge, read the chain ends before the next one
  initial begin
    for (int t = 0; t < CYCLES; t++)
      for (int c = 0; c < CHAINS; c++)
        in_bits[c][t] = 1'($urandom);

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t > 0)
          out_bits[c][t - 1] = scan_out[c];
        scan_in[c] = in_bits[c][t];
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++)
      out_bits[c][CYCLES - 1] = scan_out[c];

    for (int c = 0; c < CHAINS; c++) begin
      int lag = chain_lag(c);
      if (lag < 0) begin
        $error("chain %0d: scan_out[%0d] does not repeat scan_in[%0d] at any length up to %0d", c, c, c, SEARCH);
        failures++;
      end else if (lag + 1 > MAX_FLOPS) begin
        $error("chain %0d holds %0d flops, over the limit of %0d", c, lag + 1, MAX_FLOPS);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", c, lag + 1);
      end
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
