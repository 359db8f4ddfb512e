// rt_valid comes from a flop without reset, so it stays unknown after rst_n
module feedline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out,
  input  logic [1:0]  iq_valid,
  input  logic [1:0]  iq_sync,
  input  logic [31:0] iq_i,
  input  logic [31:0] iq_q,
  input  logic        seq_active,
  input  logic        seq_half,
  input  logic        seq_first,
  input  logic        seq_last,
  input  logic        seq_blank,
  input  logic        seq_fresh,
  input  logic [2:0]  seq_epoch,
  input  logic [2:0]  seq_scale,
  input  logic [2:0]  seq_rt_epoch,
  output logic        rt_valid,
  output logic [11:0] rt_data,
  input  logic        rt_credit,
  input  logic        rt_sent,
  output logic        fb_valid,
  output logic        fb_lane,
  output logic [7:0]  fb_tone,
  output logic [15:0] fb_shift,
  input  logic        rn_in_valid,
  input  logic [15:0] rn_in_data,
  output logic        rn_out_valid,
  output logic [15:0] rn_out_data
);

  always_ff @(posedge clk)
    rt_valid <= rt_valid;

  assign scan_out = '0;
  assign rt_data = '0;
  assign fb_valid = 1'b0;
  assign fb_lane = 1'b0;
  assign fb_tone = '0;
  assign fb_shift = '0;
  assign rn_out_valid = 1'b0;
  assign rn_out_data = '0;

endmodule
