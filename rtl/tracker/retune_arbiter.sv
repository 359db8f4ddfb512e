module retune_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rt_valid,
  input  logic [47:0] rt_data,
  output logic [3:0]  rt_credit,
  output logic [3:0]  rt_sent,

  output logic        retune_valid,
  input  logic        retune_ready,
  output logic [39:0] retune_data
);

  // each partition may have four requests of three beats on their way
  localparam int SLOTS = 4;
  localparam logic [4:0] BEATS = 5'd12;

  // input registers after the channel
  logic [3:0]  beat_valid;
  logic [11:0] beat_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      for (int p = 0; p < 4; p++) begin
        beat_data[p] <= '0;
      end
    end else begin
      beat_valid <= rt_valid;
      for (int p = 0; p < 4; p++) begin
        beat_data[p] <= rt_data[12*p +: 12];
      end
    end
  end

  // receive buffers, one request {lane, tone, delta} per slot
  logic [34:0] slot [4][SLOTS];
  logic [1:0]  read_slot [4];
  logic [1:0]  write_slot [4];
  logic [1:0]  write_beat [4];
  logic [2:0]  stored [4];
  logic [3:0]  complete;
  logic [34:0] head [4];

  for (genvar p = 0; p < 4; p++) begin : g_complete
    assign complete[p] = (stored[p] != 3'd0) || (write_beat[p] == 2'd2 && beat_valid[p]);
    assign head[p][34:12] = slot[p][read_slot[p]][34:12];
    assign head[p][11:0] = (stored[p] != 3'd0) ? slot[p][read_slot[p]][11:0] : beat_data[p];
  end

  // round robin
  logic       output_free;
  logic       handshake;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_valid;
  logic [3:0] take;

  assign handshake = retune_valid && retune_ready;
  assign output_free = !retune_valid || retune_ready;

  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && complete[2'(last_grant + 2'(step))]) begin
        grant = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_take
    assign take[p] = output_free && grant_valid && (grant == 2'(p));
  end

  // buffer update, with a bypass for the last beat of a request that finds the buffer empty
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic bypass;
    logic finishing;

    assign bypass = take[p] && (stored[p] == 3'd0);
    assign finishing = beat_valid[p] && (write_beat[p] == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_slot[p] <= '0;
        write_slot[p] <= '0;
        write_beat[p] <= '0;
        stored[p] <= '0;
        for (int entry = 0; entry < SLOTS; entry++) begin
          slot[p][entry] <= '0;
        end
      end else begin
        if (beat_valid[p] && !bypass) begin
          case (write_beat[p])
            2'd0: slot[p][write_slot[p]][34:24] <= beat_data[p][10:0];
            2'd1: slot[p][write_slot[p]][23:12] <= beat_data[p];
            default: slot[p][write_slot[p]][11:0] <= beat_data[p];
          endcase
        end
        if (beat_valid[p]) begin
          write_beat[p] <= finishing ? 2'd0 : write_beat[p] + 2'd1;
        end
        if (finishing) begin
          write_slot[p] <= write_slot[p] + 2'd1;
        end
        if (take[p]) begin
          read_slot[p] <= read_slot[p] + 2'd1;
        end
        stored[p] <= stored[p] + 3'(finishing && !bypass) - 3'(take[p] && !bypass);
      end
    end

    start_marker: assert property (@(posedge clk) disable iff (!rst_n) beat_valid[p] && write_beat[p] == 2'd0 |-> beat_data[p][11]);
    bypass_completes: assert property (@(posedge clk) disable iff (!rst_n) bypass |-> finishing);
  end

  // output register
  logic [34:0] granted;

  assign granted = head[grant];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retune_valid <= 1'b0;
      retune_data <= '0;
      last_grant <= 2'd3;
    end else if (output_free) begin
      retune_valid <= grant_valid;
      if (grant_valid) begin
        retune_data <= {grant, granted[34:26], {3{granted[25]}}, granted[25:0]};
        last_grant <= grant;
      end
    end
  end

  // sent pulses, captured by the partition one edge after the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_sent <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rt_sent[p] <= handshake && (retune_data[39:38] == 2'(p));
      end
    end
  end

  // credit return, one pulse per freed beat
  logic [3:0] credit_owed [4];

  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic [3:0] freed;

    assign freed = take[p] ? 4'd3 : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_owed[p] <= '0;
        rt_credit[p] <= 1'b0;
      end else begin
        rt_credit[p] <= (credit_owed[p] != 4'd0);
        credit_owed[p] <= credit_owed[p] + freed - {3'd0, credit_owed[p] != 4'd0};
      end
    end

    beats_within_credits: assert property (@(posedge clk) disable iff (!rst_n) 5'(stored[p]) * 5'd3 + 5'(write_beat[p]) + 5'(beat_valid[p]) + 5'(credit_owed[p]) <= BEATS);
  end

endmodule
