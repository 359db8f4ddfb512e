module demodulator (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             slot_ok,
  input  logic [1:0]             end_valid,
  input  logic [1:0]             aligned,
  input  logic [1:0]             in_valid,
  input  logic [1:0][15:0]       in_i,
  input  logic [1:0][15:0]       in_q,
  input  logic [1:0]             seq_active,
  input  logic [1:0]             seq_half,
  input  logic [1:0]             seq_first,
  input  logic [1:0]             seq_blank,
  input  logic [1:0][2:0]        seq_scale,
  input  logic [1:0][63:0]       sums_read,
  output logic [63:0]            sums,
  output logic signed [15:0]     mean_i,
  output logic signed [15:0]     mean_q,
  output logic signed [15:0]     d_i,
  output logic signed [15:0]     d_q
);

  import feedline_pkg::*;

  // Lane 1 samples one cycle after lane 0, so each register here holds one lane's slot
  // for the one cycle in which the lane reads it. end_valid is the lane's period end in cycle 1.
  logic clk_sums;
  logic clk_difference;

  clock_gate u_gate_sums (.clk(clk), .enable(slot_ok[0] || slot_ok[1]), .scan_en(scan_en), .gated_clk(clk_sums));
  clock_gate u_gate_difference (.clk(clk), .enable(end_valid[0] || end_valid[1]), .scan_en(scan_en), .gated_clk(clk_difference));

  // lane select, lane 1 first as at the projector
  logic pick;

  assign pick = slot_ok[1];

  // cycle 0: scale the sample and add it to its half
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               contributes;
  logic [63:0]        sums_base;
  logic [63:0]        sums_next;

  assign sample_i = $signed(in_i[pick]) >>> seq_scale[pick];
  assign sample_q = $signed(in_q[pick]) >>> seq_scale[pick];
  assign contributes = in_valid[pick] && seq_active[pick] && !seq_blank[pick];

  // before the first sync no sums word was read, and the sweep left it zero
  assign sums_base = (seq_active[pick] && seq_first[pick]) || !aligned[pick] ? '0 : sums_read[pick];

  always_comb begin
    sums_next = sums_base;
    if (contributes && !seq_half[pick]) begin
      sums_next[SUM_IP +: 16] = sums_base[SUM_IP +: 16] + sample_i;
      sums_next[SUM_QP +: 16] = sums_base[SUM_QP +: 16] + sample_q;
    end
    if (contributes && seq_half[pick]) begin
      sums_next[SUM_IM +: 16] = sums_base[SUM_IM +: 16] + sample_i;
      sums_next[SUM_QM +: 16] = sums_base[SUM_QM +: 16] + sample_q;
    end
  end

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      sums <= sums_next;
    end
  end

  // cycle 1: mean and half difference
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign sum_i = 17'($signed(sums[SUM_IP +: 16])) + 17'($signed(sums[SUM_IM +: 16]));
  assign sum_q = 17'($signed(sums[SUM_QP +: 16])) + 17'($signed(sums[SUM_QM +: 16]));
  assign difference_i = 17'($signed(sums[SUM_IP +: 16])) - 17'($signed(sums[SUM_IM +: 16]));
  assign difference_q = 17'($signed(sums[SUM_QP +: 16])) - 17'($signed(sums[SUM_QM +: 16]));

  assign mean_i = 16'(sum_i >>> 1);
  assign mean_q = 16'(sum_q >>> 1);

  always_ff @(posedge clk_difference or negedge rst_n) begin
    if (!rst_n) begin
      d_i <= '0;
      d_q <= '0;
    end else begin
      d_i <= 16'(difference_i >>> 1);
      d_q <= 16'(difference_q >>> 1);
    end
  end

  // checks
  lanes_apart_sums: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_ok[0] && slot_ok[1]));
  lanes_apart_difference: assert property (@(posedge clk) disable iff (!rst_n)
    !(end_valid[0] && end_valid[1]));

endmodule
