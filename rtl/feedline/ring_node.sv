module ring_node #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [15:0]      in_data,
  output logic             out_valid,
  output logic [15:0]      out_data,

  input  logic [1:0]       rq_accepted,

  output logic [1:0]       df_valid,
  output logic             df_write,
  output logic [7:0]       df_tone,
  output logic [15:0]      df_wdata,
  input  logic [1:0]       df_done,
  input  logic [1:0][15:0] df_rdata,

  output logic [15:0]      cfg_threshold,
  output logic [15:0]      cfg_clamp,
  output logic [2:0]       cfg_avg_shift,
  output logic [15:0]      cfg_k_floor
);

  localparam logic [11:0] OFFSET_THRESHOLD = 12'h000;
  localparam logic [11:0] OFFSET_CLAMP = 12'h001;
  localparam logic [11:0] OFFSET_AVG_SHIFT = 12'h002;
  localparam logic [11:0] OFFSET_K_FLOOR = 12'h003;
  localparam logic [11:0] OFFSET_RETUNES_L0 = 12'h004;
  localparam logic [11:0] OFFSET_RETUNES_L1 = 12'h005;
  localparam logic [11:0] OFFSET_LANES = 12'h006;

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    RESPOND
  } state_t;

  state_t          state;
  logic [1:0]      beat;
  logic            passing;
  logic            write;
  logic [11:0]     offset;
  logic [31:0]     data;
  logic            error;
  logic [1:0][31:0] retunes;

  logic            header_passes;
  logic            forward;
  logic [15:0]     forward_beat;
  logic [15:0]     response_beat;
  logic            df_lane;
  logic            df_region;
  logic            register_hit;
  logic            read_only;
  logic [31:0]     register_value;
  logic            register_write;

  // pass or execute
  assign header_passes = in_data[15] || in_data[13:12] != 2'd0;
  assign forward = in_valid && state == RECEIVE && (beat == 2'd0 ? header_passes : passing);

  always_comb begin
    forward_beat = in_data;
    if (beat == 2'd0 && !in_data[15]) begin
      forward_beat[13:12] = in_data[13:12] - 2'd1;
    end
  end

  always_comb begin
    case (beat)
      2'd0: response_beat = {1'b1, error, 2'b00, offset};
      2'd1: response_beat = data[31:16];
      default: response_beat = data[15:0];
    endcase
  end

  // address decode
  assign df_lane = offset[8];
  assign df_region = offset[11:9] == 3'b100 && (LANES == 2 || !df_lane);

  always_comb begin
    register_hit = 1'b1;
    read_only = 1'b0;
    register_value = '0;
    case (offset)
      OFFSET_THRESHOLD: register_value = 32'(cfg_threshold);
      OFFSET_CLAMP: register_value = 32'(cfg_clamp);
      OFFSET_AVG_SHIFT: register_value = 32'(cfg_avg_shift);
      OFFSET_K_FLOOR: register_value = 32'(cfg_k_floor);
      OFFSET_RETUNES_L0: begin
        register_value = retunes[0];
        read_only = 1'b1;
      end
      OFFSET_RETUNES_L1: begin
        register_value = retunes[1];
        read_only = 1'b1;
      end
      OFFSET_LANES: begin
        register_value = 32'(LANES);
        read_only = 1'b1;
      end
      default: register_hit = 1'b0;
    endcase
  end

  assign register_write = state == EXECUTE && register_hit && write && !read_only;

  // message sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      beat <= '0;
      passing <= 1'b0;
      write <= 1'b0;
      offset <= '0;
      data <= '0;
      error <= 1'b0;
      df_valid <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          if (in_valid) begin
            beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
            if (beat == 2'd0) begin
              passing <= header_passes;
            end
            if (!forward) begin
              case (beat)
                2'd0: begin
                  write <= in_data[14];
                  offset <= in_data[11:0];
                end
                2'd1: data[31:16] <= in_data;
                default: begin
                  data[15:0] <= in_data;
                  df_valid[0] <= df_region && !df_lane;
                  df_valid[1] <= df_region && df_lane;
                  state <= EXECUTE;
                end
              endcase
            end
          end
        end

        EXECUTE: begin
          if (!df_region) begin
            error <= !register_hit || (write && read_only);
            data <= write ? '0 : register_value;
            state <= RESPOND;
          end else if (df_done[df_lane]) begin
            error <= 1'b0;
            data <= write ? '0 : 32'(df_rdata[df_lane]);
            df_valid <= '0;
            state <= RESPOND;
          end
        end

        default: begin
          beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
          if (beat == 2'd2) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  assign df_write = write;
  assign df_tone = offset[7:0];
  assign df_wdata = data[15:0];

  // the ring carries one request at a time, so nothing arrives while this node answers
  ring_idle: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> state == RECEIVE);
  df_done_expected: assert property (@(posedge clk) disable iff (!rst_n) (df_done & ~df_valid) == 2'b00);

  // ring output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= forward || state == RESPOND;
      out_data <= state == RESPOND ? response_beat : forward_beat;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 16'h0100;
      cfg_clamp <= 16'h7fff;
      cfg_avg_shift <= 3'd4;
      cfg_k_floor <= 16'h0001;
    end else if (register_write) begin
      case (offset)
        OFFSET_THRESHOLD: cfg_threshold <= data[15:0];
        OFFSET_CLAMP: cfg_clamp <= data[15:0];
        OFFSET_AVG_SHIFT: cfg_avg_shift <= data[2:0];
        OFFSET_K_FLOOR: cfg_k_floor <= data[15:0];
        default: ;
      endcase
    end
  end

  // retune counters
  for (genvar l = 0; l < 2; l++) begin : g_retunes
    if (l < LANES) begin : g_count
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          retunes[l] <= '0;
        end else if (rq_accepted[l]) begin
          retunes[l] <= retunes[l] + 32'd1;
        end
      end
    end else begin : g_absent
      assign retunes[l] = '0;
    end
  end

endmodule
