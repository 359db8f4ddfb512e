module link #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       rq_valid,
  output logic [1:0]       rq_ready,
  input  logic [1:0][7:0]  rq_tone,
  input  logic [1:0][25:0] rq_delta,

  output logic             rt_valid,
  output logic [11:0]      rt_data,
  input  logic             rt_credit,
  input  logic             rt_sent,
  output logic [1:0]       sent,

  input  logic [1:0]       up_valid,
  input  logic [1:0][7:0]  up_tone,
  input  logic [15:0]      up_shift,
  output logic             fb_valid,
  output logic             fb_lane,
  output logic [7:0]       fb_tone,
  output logic [15:0]      fb_shift
);

  // the top's receive buffer holds four requests of three beats
  localparam logic [3:0] CREDITS = 4'd12;
  localparam logic [3:0] REQUEST_BEATS = 4'd3;
  localparam logic [1:0] PRESENT = (LANES == 2) ? 2'b11 : 2'b01;

  logic [1:0]  offer;
  logic [1:0]  take;
  logic        taken;
  logic        chosen;
  logic        favour;
  logic [3:0]  credits;
  logic [3:0]  credits_next;
  logic [1:0]  pending;
  logic [23:0] rest;
  logic        open_next;
  logic [1:0]  offer_next;

  // ready comes straight from a register, so a request's valid only enables the beat register and its own queue pop
  assign rq_ready = offer;
  assign take = rq_valid & offer;
  assign taken = |take;
  assign chosen = take[1];

  // three beats per request, back to back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_data <= '0;
      rest <= '0;
      pending <= '0;
    end else if (taken) begin
      rt_valid <= 1'b1;
      rt_data <= {1'b1, chosen, rq_tone[chosen], rq_delta[chosen][25:24]};
      rest <= rq_delta[chosen][23:0];
      pending <= 2'd2;
    end else if (pending != 2'd0) begin
      rt_valid <= 1'b1;
      rt_data <= rest[23:12];
      rest <= {rest[11:0], 12'h000};
      pending <= pending - 2'd1;
    end else begin
      rt_valid <= 1'b0;
    end
  end

  // credits, taken three at a time
  assign credits_next = credits + 4'(rt_credit) - (taken ? REQUEST_BEATS : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits_next;
    end
  end

  // next cycle's offer
  // both lanes are offered only after a cycle in which neither had a request. a new request can then come from
  // one lane only, because lane 1 issues one cycle after lane 0 and each lane issues every second cycle
  assign open_next = !taken && pending <= 2'd1 && credits_next >= REQUEST_BEATS;

  always_comb begin
    if (rq_valid[0] && rq_valid[1]) begin
      offer_next = favour ? 2'b10 : 2'b01;
    end else if (rq_valid[0]) begin
      offer_next = 2'b01;
    end else if (rq_valid[1]) begin
      offer_next = 2'b10;
    end else begin
      offer_next = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= '0;
      favour <= 1'b0;
    end else begin
      offer <= open_next ? offer_next & PRESENT : 2'b00;
      if (taken) begin
        favour <= !chosen;
      end
    end
  end

  one_lane_taken: assert property (@(posedge clk) disable iff (!rst_n) !(take[0] && take[1]));
  credit_floor: assert property (@(posedge clk) disable iff (!rst_n) taken |-> credits >= REQUEST_BEATS);
  credit_ceiling: assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDITS);
  request_held_0: assert property (@(posedge clk) disable iff (!rst_n) rq_valid[0] && !rq_ready[0] |=> rq_valid[0]);
  request_held_1: assert property (@(posedge clk) disable iff (!rst_n) rq_valid[1] && !rq_ready[1] |=> rq_valid[1]);

  // sent pulses back to the requesting lane
  // credits allow four requests ahead of the top's output register, which holds one more, and the sent pulses of
  // two handshakes can be on their way, so eight entries are enough
  if (LANES == 2) begin : g_sent_order
    logic [7:0] order;
    logic [3:0] order_head;
    logic [3:0] order_tail;
    logic       oldest_lane;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order <= '0;
        order_tail <= '0;
      end else if (taken) begin
        order[order_tail[2:0]] <= chosen;
        order_tail <= order_tail + 4'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_head <= '0;
      end else if (rt_sent) begin
        order_head <= order_head + 4'd1;
      end
    end

    assign oldest_lane = order[order_head[2:0]];
    assign sent[0] = rt_sent && !oldest_lane;
    assign sent[1] = rt_sent && oldest_lane;

    sent_expected: assert property (@(posedge clk) disable iff (!rst_n) rt_sent |-> order_head != order_tail);
    order_room: assert property (@(posedge clk) disable iff (!rst_n) taken |-> order_tail - order_head != 4'd8);
  end else begin : g_sent_single
    assign sent[0] = rt_sent;
    assign sent[1] = 1'b0;
  end

  // shift updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
      fb_lane <= 1'b0;
      fb_tone <= '0;
      fb_shift <= '0;
    end else begin
      fb_valid <= |up_valid;
      fb_lane <= up_valid[1];
      fb_tone <= up_tone[up_valid[1]];
      fb_shift <= up_shift;
    end
  end

  update_one_lane: assert property (@(posedge clk) disable iff (!rst_n) !(up_valid[0] && up_valid[1]));

endmodule
