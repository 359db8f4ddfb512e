module lane_projector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [10:2]        valid,
  input  logic [8:0]         km,
  input  logic [5:0]         ke,
  output logic [8:0]         km_carried,
  output logic [5:0]         ke_carried
);

  // The arithmetic and its result are shared with the other lane of the partition. The lane
  // keeps what is read two cycles after it is loaded.
  logic clk_stage4;
  logic clk_stage6;

  clock_gate u_gate_stage4 (.clk(clk), .enable(valid[3]), .scan_en(scan_en), .gated_clk(clk_stage4));
  clock_gate u_gate_stage6 (.clk(clk), .enable(valid[5]), .scan_en(scan_en), .gated_clk(clk_stage6));

  // K carried to the product stage
  logic [8:0] km_stage4;
  logic [5:0] ke_stage4;

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      km_stage4 <= '0;
      ke_stage4 <= '0;
    end else begin
      km_stage4 <= km;
      ke_stage4 <= ke;
    end
  end

  always_ff @(posedge clk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      km_carried <= '0;
      ke_carried <= '0;
    end else begin
      km_carried <= km_stage4;
      ke_carried <= ke_stage4;
    end
  end

  // checks
  logic [10:3] gate_enable;

  assign gate_enable = valid[9:2];

  valid_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    (valid[10:3] & ~$past(gate_enable)) == '0);

endmodule
