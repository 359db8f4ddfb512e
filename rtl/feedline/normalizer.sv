module normalizer
#(
  parameter int NORM_LATENCY = feedline_pkg::NORM_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [15:0] req_db_i,
  input  logic [15:0] req_db_q,
  input  logic [15:0] req_df,
  input  logic [15:0] cfg_k_floor,
  output logic [8:0]  km,
  output logic [5:0]  ke
);

  // valid bit of each stage, index = cycles after the request
  logic [8:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], req_valid};
    end
  end

  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_stage5;
  logic clk_stage6;
  logic clk_stage7;
  logic clk_stage8;

  clock_gate u_gate_stage1 (.clk(clk), .enable(req_valid), .scan_en(scan_en), .gated_clk(clk_stage1));
  clock_gate u_gate_stage2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gated_clk(clk_stage2));
  clock_gate u_gate_stage3 (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gated_clk(clk_stage3));
  clock_gate u_gate_stage4 (.clk(clk), .enable(valid[3]), .scan_en(scan_en), .gated_clk(clk_stage4));
  clock_gate u_gate_stage5 (.clk(clk), .enable(valid[4]), .scan_en(scan_en), .gated_clk(clk_stage5));
  clock_gate u_gate_stage6 (.clk(clk), .enable(valid[5]), .scan_en(scan_en), .gated_clk(clk_stage6));
  clock_gate u_gate_stage7 (.clk(clk), .enable(valid[6]), .scan_en(scan_en), .gated_clk(clk_stage7));
  clock_gate u_gate_stage8 (.clk(clk), .enable(valid[7]), .scan_en(scan_en), .gated_clk(clk_stage8));

  // squared norm of the gradient, stages 1 to 3
  // With x = 256 xh + xl (xl unsigned) the square is xl^2 + 256 xh (x + xl),
  // an 8 by 17 and an 8 by 8 multiply instead of two 16 by 8.
  logic signed [15:0] square_in [2];
  logic signed [23:0] square_high [2];
  logic [15:0]        square_low [2];

  assign square_in[0] = req_db_i;
  assign square_in[1] = req_db_q;

  for (genvar c = 0; c < 2; c++) begin : g_square
    logic signed [15:0] root;
    logic signed [23:0] high;
    logic [15:0]        low;

    always_ff @(posedge clk_stage1 or negedge rst_n) begin
      if (!rst_n) begin
        root <= '0;
      end else begin
        root <= square_in[c];
      end
    end

    always_ff @(posedge clk_stage2 or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
        low <= '0;
      end else begin
        high <= $signed(root[15:8]) * (24'(root) + 24'($signed({1'b0, root[7:0]})));
        low <= root[7:0] * root[7:0];
      end
    end

    assign square_high[c] = high;
    assign square_low[c] = low;
  end

  logic [31:0] norm_stage3;

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      norm_stage3 <= '0;
    end else begin
      norm_stage3 <= {square_high[0], 8'h00} + {square_high[1], 8'h00} + 32'(square_low[0]) + 32'(square_low[1]);
    end
  end

  // delta f mantissa and exponent, carried beside the squares
  logic [4:0]  df_zeros;
  logic [8:0]  df_shifted;

  always_comb begin
    df_zeros = 5'd16;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (req_df[bit_index]) begin
        df_zeros = 5'(15 - bit_index);
      end
    end
  end

  assign df_shifted = 9'((req_df << df_zeros) >> 7);

  logic [8:0] fm_stage1;
  logic [8:0] fm_stage2;
  logic [8:0] fm_stage3;
  logic [4:0] lzf_stage1;
  logic [4:0] lzf_stage2;
  logic [4:0] lzf_stage3;

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      fm_stage1 <= '0;
      lzf_stage1 <= '0;
    end else begin
      fm_stage1 <= df_shifted;
      lzf_stage1 <= df_zeros;
    end
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      fm_stage2 <= '0;
      lzf_stage2 <= '0;
    end else begin
      fm_stage2 <= fm_stage1;
      lzf_stage2 <= lzf_stage1;
    end
  end

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      fm_stage3 <= '0;
      lzf_stage3 <= '0;
    end else begin
      fm_stage3 <= fm_stage2;
      lzf_stage3 <= lzf_stage2;
    end
  end

  // stage 4: floor test, normalize the norm, exponent
  logic [5:0]  norm_zeros;
  logic [8:0]  norm_shifted;
  logic        below_floor;

  always_comb begin
    norm_zeros = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (norm_stage3[bit_index]) begin
        norm_zeros = 6'(31 - bit_index);
      end
    end
  end

  assign norm_shifted = 9'((norm_stage3 << norm_zeros[4:0]) >> 23);

  // a zero norm is treated as below the floor, so K_FLOOR = 0 never divides by zero
  assign below_floor = (norm_stage3 < {8'h00, cfg_k_floor, 8'h00}) || (norm_stage3 == '0) || (fm_stage3 == '0);

  logic [8:0] qm_stage4;
  logic [8:0] fm_stage4;
  logic [5:0] exponent_stage4;
  logic       zero_stage4;

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      qm_stage4 <= '0;
      fm_stage4 <= '0;
      exponent_stage4 <= '0;
      zero_stage4 <= 1'b0;
    end else begin
      qm_stage4 <= norm_shifted;
      fm_stage4 <= fm_stage3;
      exponent_stage4 <= norm_zeros - {1'b0, lzf_stage3} + 6'd17;
      zero_stage4 <= below_floor;
    end
  end

  // stages 5 to 7: restoring division, three quotient bits a stage
  function automatic logic [8:0] divide_step(input logic [9:0] remainder, input logic [8:0] divisor);
    logic [8:0] difference;
    difference = remainder[8:0] - divisor;
    divide_step = (remainder >= {1'b0, divisor}) ? difference : remainder[8:0];
  endfunction

  logic [8:0] step_5a;
  logic [8:0] step_5b;
  logic [8:0] step_5c;

  assign step_5a = divide_step({1'b0, fm_stage4}, qm_stage4);
  assign step_5b = divide_step({step_5a, 1'b0}, qm_stage4);
  assign step_5c = divide_step({step_5b, 1'b0}, qm_stage4);

  logic [8:0] remainder_stage5;
  logic [8:0] qm_stage5;
  logic [2:0] quotient_stage5;
  logic [5:0] exponent_stage5;
  logic       zero_stage5;

  always_ff @(posedge clk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      remainder_stage5 <= '0;
      qm_stage5 <= '0;
      quotient_stage5 <= '0;
      exponent_stage5 <= '0;
      zero_stage5 <= 1'b0;
    end else begin
      remainder_stage5 <= step_5c;
      qm_stage5 <= qm_stage4;
      quotient_stage5 <= {fm_stage4 >= qm_stage4,
                          {step_5a, 1'b0} >= {1'b0, qm_stage4},
                          {step_5b, 1'b0} >= {1'b0, qm_stage4}};
      exponent_stage5 <= exponent_stage4;
      zero_stage5 <= zero_stage4;
    end
  end

  logic [8:0] step_6a;
  logic [8:0] step_6b;
  logic [8:0] step_6c;

  assign step_6a = divide_step({remainder_stage5, 1'b0}, qm_stage5);
  assign step_6b = divide_step({step_6a, 1'b0}, qm_stage5);
  assign step_6c = divide_step({step_6b, 1'b0}, qm_stage5);

  logic [8:0] remainder_stage6;
  logic [8:0] qm_stage6;
  logic [5:0] quotient_stage6;
  logic [5:0] exponent_stage6;
  logic       zero_stage6;

  always_ff @(posedge clk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      remainder_stage6 <= '0;
      qm_stage6 <= '0;
      quotient_stage6 <= '0;
      exponent_stage6 <= '0;
      zero_stage6 <= 1'b0;
    end else begin
      remainder_stage6 <= step_6c;
      qm_stage6 <= qm_stage5;
      quotient_stage6 <= {quotient_stage5,
                          {remainder_stage5, 1'b0} >= {1'b0, qm_stage5},
                          {step_6a, 1'b0} >= {1'b0, qm_stage5},
                          {step_6b, 1'b0} >= {1'b0, qm_stage5}};
      exponent_stage6 <= exponent_stage5;
      zero_stage6 <= zero_stage5;
    end
  end

  logic [8:0] step_7a;
  logic [8:0] step_7b;
  logic [2:0] quotient_low;

  assign step_7a = divide_step({remainder_stage6, 1'b0}, qm_stage6);
  assign step_7b = divide_step({step_7a, 1'b0}, qm_stage6);
  assign quotient_low = {{remainder_stage6, 1'b0} >= {1'b0, qm_stage6},
                         {step_7a, 1'b0} >= {1'b0, qm_stage6},
                         {step_7b, 1'b0} >= {1'b0, qm_stage6}};

  logic [8:0] km_stage7;
  logic [5:0] ke_stage7;

  always_ff @(posedge clk_stage7 or negedge rst_n) begin
    if (!rst_n) begin
      km_stage7 <= '0;
      ke_stage7 <= '0;
    end else if (zero_stage6) begin
      km_stage7 <= '0;
      ke_stage7 <= '0;
    end else begin
      km_stage7 <= {quotient_stage6, quotient_low};
      ke_stage7 <= exponent_stage6;
    end
  end

  // stage 8 only delays K to the fixed latency
  always_ff @(posedge clk_stage8 or negedge rst_n) begin
    if (!rst_n) begin
      km <= '0;
      ke <= '0;
    end else begin
      km <= km_stage7;
      ke <= ke_stage7;
    end
  end

  // checks
  valid_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    valid[8:1] == $past({valid[7:1], req_valid}));

  fixed_latency: assert property (@(posedge clk) NORM_LATENCY == 8);

endmodule
