module projector_datapath (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0][10:2]       valid,
  input  logic [1:0][15:0]       mean_i,
  input  logic [1:0][15:0]       mean_q,
  input  logic [1:0][15:0]       last_mean_i,
  input  logic [1:0][15:0]       last_mean_q,
  input  logic [1:0][15:0]       db_i,
  input  logic [1:0][15:0]       db_q,
  input  logic [1:0][8:0]        km,
  input  logic [1:0][5:0]        ke,
  output logic signed [25:0]     projection
);

  // Each stage holds a lane's value for the one cycle in which the next stage reads it.
  // Lane 1 runs one cycle behind lane 0, so the lanes take the stages in alternate cycles.
  logic [10:2] enable;

  assign enable = valid[0] | valid[1];

  logic clk_stage3;
  logic clk_stage7;
  logic clk_stage8;
  logic clk_stage9;
  logic clk_stage10;

  clock_gate u_gate_stage3 (.clk(clk), .enable(enable[2]), .scan_en(scan_en), .gated_clk(clk_stage3));
  clock_gate u_gate_stage7 (.clk(clk), .enable(enable[6]), .scan_en(scan_en), .gated_clk(clk_stage7));
  clock_gate u_gate_stage8 (.clk(clk), .enable(enable[7]), .scan_en(scan_en), .gated_clk(clk_stage8));
  clock_gate u_gate_stage9 (.clk(clk), .enable(enable[8]), .scan_en(scan_en), .gated_clk(clk_stage9));
  clock_gate u_gate_stage10 (.clk(clk), .enable(enable[9]), .scan_en(scan_en), .gated_clk(clk_stage10));

  // lane selects, lane 1 first as at the normalizer
  logic pick_stage3;
  logic pick_stage8;

  assign pick_stage3 = valid[1][2];
  assign pick_stage8 = valid[1][7];

  // change of the mean, saturated to 16 bits
  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate_16 = 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      saturate_16 = 16'sh8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  logic signed [15:0] delta_i;
  logic signed [15:0] delta_q;
  logic signed [15:0] gradient_i;
  logic signed [15:0] gradient_q;

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
      gradient_i <= '0;
      gradient_q <= '0;
    end else begin
      delta_i <= saturate_16(17'($signed(mean_i[pick_stage3])) - 17'($signed(last_mean_i[pick_stage3])));
      delta_q <= saturate_16(17'($signed(mean_q[pick_stage3])) - 17'($signed(last_mean_q[pick_stage3])));
      gradient_i <= db_i[pick_stage3];
      gradient_q <= db_q[pick_stage3];
    end
  end

  // products with the stored gradient, stages 4 to 6
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  mult_pipe u_product_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (enable[5:3]),
    .a       (delta_i),
    .b       (gradient_i),
    .product (product_i)
  );

  mult_pipe u_product_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (enable[5:3]),
    .a       (delta_q),
    .b       (gradient_q),
    .product (product_q)
  );

  // dot product
  logic signed [32:0] dot;

  always_ff @(posedge clk_stage7 or negedge rst_n) begin
    if (!rst_n) begin
      dot <= '0;
    end else begin
      dot <= 33'(product_i) + 33'(product_q);
    end
  end

  // normalize the dot product, zero gives 32
  logic [5:0]  sign_bits;
  logic [15:0] dot_shifted;

  always_comb begin
    sign_bits = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (dot[bit_index] != dot[32]) begin
        sign_bits = 6'(31 - bit_index);
      end
    end
  end

  assign dot_shifted = 16'((dot << sign_bits) >> 17);

  logic signed [15:0] mantissa;
  logic [5:0]         sign_bits_stage8;
  logic [8:0]         km_stage8;
  logic [5:0]         ke_stage8;

  always_ff @(posedge clk_stage8 or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
      sign_bits_stage8 <= '0;
      km_stage8 <= '0;
      ke_stage8 <= '0;
    end else begin
      mantissa <= dot_shifted;
      sign_bits_stage8 <= sign_bits;
      km_stage8 <= km[pick_stage8];
      ke_stage8 <= ke[pick_stage8];
    end
  end

  // product with K; the shift 24 - (KE - eP - 24) runs 0..78
  logic signed [24:0] scaled;
  logic [6:0]         right_shift;

  always_ff @(posedge clk_stage9 or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
      right_shift <= '0;
    end else begin
      scaled <= mantissa * $signed({1'b0, km_stage8});
      right_shift <= 7'd48 - {1'b0, ke_stage8} + {1'b0, sign_bits_stage8};
    end
  end

  // shift, floor toward minus infinity, and flag what leaves 26 bits
  logic signed [48:0] shifted;
  logic               above_range;
  logic               below_range;

  assign shifted = $signed({scaled, 24'h0}) >>> right_shift;
  assign above_range = shifted >= 49'sh0000002000000;
  assign below_range = shifted <= -49'sh0000002000000;

  logic signed [25:0] shifted_stage10;
  logic               above_stage10;
  logic               below_stage10;

  always_ff @(posedge clk_stage10 or negedge rst_n) begin
    if (!rst_n) begin
      shifted_stage10 <= '0;
      above_stage10 <= 1'b0;
      below_stage10 <= 1'b0;
    end else begin
      shifted_stage10 <= shifted[25:0];
      above_stage10 <= above_range;
      below_stage10 <= below_range;
    end
  end

  // negate and saturate, into the result register of the lane
  always_comb begin
    if (above_stage10) begin
      projection = 26'sh2000000;
    end else if (below_stage10) begin
      projection = 26'sh1FFFFFF;
    end else begin
      projection = -shifted_stage10;
    end
  end

  // checks
  lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (valid[0] & valid[1]) == '0);
  shared_stage_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    (enable[10:3] & ~$past(enable[9:2])) == '0);

endmodule
