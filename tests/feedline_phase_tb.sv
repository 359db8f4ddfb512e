`timescale 1ns/1ps

module feedline_phase_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  iq_valid = '0;
  logic [1:0]  iq_sync = '0;
  logic [79:0] scan_out;
  logic        rt_valid;
  logic [11:0] rt_data;
  logic        fb_valid;
  logic        fb_lane;
  logic [7:0]  fb_tone;
  logic [15:0] fb_shift;
  logic        rn_out_valid;
  logic [15:0] rn_out_data;

  real period_ns = 6.451;
  int  lead = 0;
  int  parity = 0;

  // every slot ends a period, so each lane's slots show up one by one on fb_
  feedline dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .iq_valid     (iq_valid),
    .iq_sync      (iq_sync),
    .iq_i         ('0),
    .iq_q         ('0),
    .seq_active   (1'b1),
    .seq_half     (1'b0),
    .seq_first    (1'b1),
    .seq_last     (1'b1),
    .seq_blank    (1'b0),
    .seq_fresh    (1'b0),
    .seq_epoch    ('0),
    .seq_scale    ('0),
    .seq_rt_epoch ('0),
    .rt_valid     (rt_valid),
    .rt_data      (rt_data),
    .rt_credit    (1'b0),
    .rt_sent      (1'b0),
    .fb_valid     (fb_valid),
    .fb_lane      (fb_lane),
    .fb_tone      (fb_tone),
    .fb_shift     (fb_shift),
    .rn_in_valid  (1'b0),
    .rn_in_data   ('0),
    .rn_out_valid (rn_out_valid),
    .rn_out_data  (rn_out_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("parity=%d", parity));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Edge n is the n-th rising edge after rst_n is released. The partition's slot phase bit
  // toggles from 0 on every edge, so in the cycle after edge n it equals n mod 2.
  localparam int SWEEP_EDGES = 256;
  localparam int LAST_EDGE = 1400;
  localparam int FB_LATENCY = 13;

  int edge_count = 0;
  int claim_edge;
  int align_edge [2];
  int updates [2];
  int errors = 0;
  bit done = 1'b0;

  // port schedule: capture edges of each lane's valid and sync
  function automatic bit valid_at(int lane, int capture);
    if (lane == lead) begin
      return capture >= claim_edge && (capture - claim_edge) % 2 == 0;
    end
    if (lead == 0) begin
      // one valid and sync a cycle early on lane 1, so that it reaches lane 1 in lane 0's claim cycle
      return capture == claim_edge - 1 || (capture >= claim_edge + 2 && (capture - claim_edge) % 2 == 0);
    end
    // lane 0 cannot sync in lane 1's claim cycle without winning the claim, so it sends a valid
    // with no sync in that cycle and a valid with sync in the next cycle off its slots
    return capture == claim_edge + 1 || capture == claim_edge + 3 ||
           (capture >= claim_edge + 6 && (capture - claim_edge) % 2 == 0);
  endfunction

  function automatic bit sync_at(int lane, int capture);
    if (capture == align_edge[lane] || capture == align_edge[lane] + 512) begin
      return 1'b1;
    end
    return (lead == 0 && lane == 1 && capture == claim_edge - 1) ||
           (lead == 1 && lane == 0 && capture == claim_edge + 3);
  endfunction

  // expected update after edge n: each aligned lane ends a period in every slot, lane 1 a cycle later
  function automatic bit expect_update(int lane, int n, output logic [7:0] tone);
    int slot;
    slot = n - FB_LATENCY - lane - align_edge[lane];
    tone = 8'((slot / 2) % 256);
    return slot >= 0 && slot % 2 == 0;
  endfunction

  initial begin
    claim_edge = SWEEP_EDGES + 44 + ((lead == 0) ? parity : 1 - parity);
    align_edge[lead] = claim_edge;
    align_edge[1 - lead] = claim_edge + 10;
    $display("lead %0d parity %0d: claim at edge %0d, lane %0d aligns at edge %0d", lead, parity,
             claim_edge, 1 - lead, align_edge[1 - lead]);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    while (edge_count < LAST_EDGE) begin
      @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        iq_valid[lane] = valid_at(lane, edge_count + 1);
        iq_sync[lane] = valid_at(lane, edge_count + 1) && sync_at(lane, edge_count + 1);
      end
    end

    if (updates[0] < 500 || updates[1] < 500) begin
      $display("ERROR too few updates: lane 0 %0d, lane 1 %0d", updates[0], updates[1]);
      errors++;
    end
    done = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // shift updates against the schedule
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(negedge clk) begin
    logic       want [2];
    logic [7:0] tone [2];
    if (rst_n && !done) begin
      for (int lane = 0; lane < 2; lane++) begin
        want[lane] = expect_update(lane, edge_count, tone[lane]);
      end
      if (fb_valid) begin
        updates[fb_lane]++;
      end
      if (fb_valid !== (want[0] || want[1])) begin
        $display("ERROR edge %0d: fb_valid %b, expected %b", edge_count, fb_valid, want[0] || want[1]);
        errors++;
      end else if (fb_valid && (fb_lane !== want[1] || fb_tone !== tone[fb_lane] || fb_shift !== '0)) begin
        $display("ERROR edge %0d: update lane %0d tone %0d shift %0d, expected lane %0d tone %0d shift 0",
                 edge_count, fb_lane, fb_tone, fb_shift, want[1], tone[want[1]]);
        errors++;
      end
      if (rt_valid !== 1'b0) begin
        $display("ERROR edge %0d: retune request with zero samples", edge_count);
        errors++;
      end
      if (errors > 10) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    @(posedge rst_n);
    #(period_ns * (LAST_EDGE + 200));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
