module lane_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_tone,
  input  logic [16:0] push_delta,
  output logic        full,

  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [7:0]  rq_tone,
  output logic [25:0] rq_delta,

  input  logic        sent,

  input  logic [7:0]  check_tone,
  output logic        absent
);

  // in-flight tones run head -> link -> tail; the request queue is link -> tail
  logic [7:0]  entry_tone [8];
  logic [16:0] entry_delta [2];
  logic [3:0]  head;
  logic [3:0]  link;
  logic [3:0]  tail;

  assign full = (tail - link) == 4'd2 || (tail - head) == 4'd8;

  // link side, with a bypass for a request that finds the queue empty
  logic        waiting;
  logic [16:0] link_delta;

  assign waiting = link != tail;
  assign rq_valid = waiting || push;
  assign rq_tone = waiting ? entry_tone[link[2:0]] : push_tone;
  assign link_delta = waiting ? entry_delta[link[0]] : push_delta;
  assign rq_delta = {{9{link_delta[16]}}, link_delta};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      link <= '0;
      tail <= '0;
    end else begin
      if (sent) begin
        head <= head + 4'd1;
      end
      if (rq_valid && rq_ready) begin
        link <= link + 4'd1;
      end
      if (push) begin
        tail <= tail + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        entry_tone[index] <= '0;
      end
      for (int index = 0; index < 2; index++) begin
        entry_delta[index] <= '0;
      end
    end else if (push) begin
      entry_tone[tail[2:0]] <= push_tone;
      entry_delta[tail[0]] <= push_delta;
    end
  end

  // tones in flight
  logic [3:0] occupancy;

  assign occupancy = tail - head;

  function automatic logic holds(input logic [7:0] tone);
    logic [2:0] distance;
    holds = 1'b0;
    for (int index = 0; index < 8; index++) begin
      distance = 3'(index) - head[2:0];
      if ({1'b0, distance} < occupancy && entry_tone[index] == tone) begin
        holds = 1'b1;
      end
    end
  endfunction

  // a tone in WAIT with no entry left has had its sent pulse. the test is made in the cycle after the sample,
  // and a pulse in that cycle waits for the tone's next slot. lane 1 runs a cycle late, and this keeps it
  // from recording a sample taken before the handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absent <= 1'b0;
    end else begin
      absent <= !holds(check_tone);
    end
  end

  // checks
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  sent_only_when_handed: assert property (@(posedge clk) disable iff (!rst_n) sent |-> head != link);
  one_entry_a_tone: assert property (@(posedge clk) disable iff (!rst_n) push |-> !holds(push_tone));

endmodule
