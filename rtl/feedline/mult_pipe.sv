module mult_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         load,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;

  clock_gate u_gate_stage1 (.clk(clk), .enable(load[0]), .scan_en(scan_en), .gated_clk(clk_stage1));
  clock_gate u_gate_stage2 (.clk(clk), .enable(load[1]), .scan_en(scan_en), .gated_clk(clk_stage2));
  clock_gate u_gate_stage3 (.clk(clk), .enable(load[2]), .scan_en(scan_en), .gated_clk(clk_stage3));

  // low byte of b, unsigned
  logic signed [15:0] a_stage1;
  logic signed [7:0]  b_high_stage1;
  logic signed [23:0] low_stage1;
  logic signed [23:0] low_product;

  assign low_product = 24'(a * $signed({1'b0, b[7:0]}));

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      a_stage1 <= '0;
      b_high_stage1 <= '0;
      low_stage1 <= '0;
    end else begin
      a_stage1 <= a;
      b_high_stage1 <= b[15:8];
      low_stage1 <= low_product;
    end
  end

  // high byte of b, signed
  logic signed [23:0] high_stage2;
  logic signed [23:0] low_stage2;

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      high_stage2 <= '0;
      low_stage2 <= '0;
    end else begin
      high_stage2 <= a_stage1 * b_high_stage1;
      low_stage2 <= low_stage1;
    end
  end

  // combine
  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {high_stage2, 8'h00} + {{8{low_stage2[23]}}, low_stage2};
    end
  end

endmodule
