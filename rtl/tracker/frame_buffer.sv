module frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  fb_valid,
  input  logic [3:0]  fb_lane,
  input  logic [31:0] fb_tone,
  input  logic [63:0] fb_shift,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_sof,
  output logic        frame_done
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [7:0]  word;
    logic [31:0] data;
    logic        high;
    logic        low;
  } write_t;

  // cycle parity and clearing sweep
  logic       odd_cycle;
  logic       sweeping;
  logic [7:0] sweep_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
      sweeping <= 1'b1;
      sweep_word <= '0;
    end else begin
      odd_cycle <= !odd_cycle;
      if (sweeping) begin
        sweep_word <= sweep_word + 8'd1;
        sweeping <= (sweep_word != 8'hff);
      end
    end
  end

  // stream read order: beat 2w from feedlines 0 and 1, beat 2w+1 from 2 and 3
  logic [8:0] read_beat;
  logic       read_a;
  logic       read_b;
  logic       pending_a;
  logic       pending_b;
  logic       pending_sof;
  logic       pending_last;
  logic       captured_a;
  logic       captured_b;

  assign read_a = !sweeping && !odd_cycle && !read_beat[0] && (!pending_a || !captured_a);
  assign read_b = !sweeping && odd_cycle && read_beat[0] && (!pending_b || !captured_b);

  // memories
  logic [31:0] read_data [4];

  for (genvar f = 0; f < 4; f++) begin : g_feedline
    logic        update_valid;
    logic        update_lane;
    logic [7:0]  update_tone;
    logic [15:0] update_shift;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_valid <= 1'b0;
        update_lane <= 1'b0;
        update_tone <= '0;
        update_shift <= '0;
      end else begin
        update_valid <= fb_valid[f];
        update_lane <= fb_lane[f];
        update_tone <= fb_tone[8*f +: 8];
        update_shift <= fb_shift[16*f +: 16];
      end
    end

    // merge an even tone with the odd tone that follows on its lane
    logic        held_valid [2];
    logic [6:0]  held_pair [2];
    logic [15:0] held_shift [2];
    logic [1:0]  held_age [2];
    logic [1:0]  expired;
    logic        partner;
    logic        push;
    write_t      push_entry;
    logic [1:0]  release_held;
    logic [1:0]  load_held;

    for (genvar l = 0; l < 2; l++) begin : g_expired
      assign expired[l] = held_valid[l] && (held_age[l] == 2'd3);
    end

    assign partner = held_valid[update_lane] && (held_pair[update_lane] == update_tone[7:1]);

    always_comb begin
      push = 1'b0;
      push_entry = '0;
      release_held = '0;
      load_held = '0;
      if (update_valid && update_tone[0]) begin
        push = 1'b1;
        push_entry.word = {update_lane, update_tone[7:1]};
        push_entry.data = {update_shift, partner ? held_shift[update_lane] : 16'h0000};
        push_entry.high = 1'b1;
        push_entry.low = partner;
        release_held[update_lane] = partner;
      end else if (update_valid) begin
        load_held[update_lane] = 1'b1;
        if (held_valid[update_lane]) begin
          push = 1'b1;
          push_entry.word = {update_lane, held_pair[update_lane]};
          push_entry.data = {16'h0000, held_shift[update_lane]};
          push_entry.low = 1'b1;
        end
      end
      if (!push && expired != 2'b00) begin
        push = 1'b1;
        push_entry.word = expired[0] ? {1'b0, held_pair[0]} : {1'b1, held_pair[1]};
        push_entry.data = {16'h0000, expired[0] ? held_shift[0] : held_shift[1]};
        push_entry.low = 1'b1;
        release_held = expired[0] ? 2'b01 : 2'b10;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_held
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_valid[l] <= 1'b0;
          held_pair[l] <= '0;
          held_shift[l] <= '0;
          held_age[l] <= '0;
        end else if (load_held[l]) begin
          held_valid[l] <= 1'b1;
          held_pair[l] <= update_tone[7:1];
          held_shift[l] <= update_shift;
          held_age[l] <= '0;
        end else if (release_held[l]) begin
          held_valid[l] <= 1'b0;
        end else if (held_valid[l] && held_age[l] != 2'd3) begin
          held_age[l] <= held_age[l] + 2'd1;
        end
      end
    end

    // write queue
    write_t     queue [QUEUE_DEPTH];
    logic [1:0] queue_head;
    logic [1:0] queue_tail;
    logic [1:0] queue_count;
    logic       write_slot;
    logic       write;
    write_t     head;

    assign write_slot = (f < 2) ? odd_cycle : !odd_cycle;
    assign write = !sweeping && write_slot && (queue_count != 2'd0);
    assign head = queue[queue_head];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          queue[entry] <= '0;
        end
      end else begin
        if (push) begin
          queue[queue_tail] <= push_entry;
          queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
        end
        if (write) begin
          queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
        end
        queue_count <= queue_count + 2'(push) - 2'(write);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> queue_count < 2'(QUEUE_DEPTH) || write);

    // memory port: reads and writes of one memory fall on alternate cycles
    logic       read;
    logic [7:0] address;

    assign read = (f < 2) ? read_a : read_b;
    assign address = sweeping ? sweep_word : write ? head.word : read_beat[8:1];

    sram_256x32 u_sram (
      .clk    (clk),
      .enable (sweeping || write || read),
      .write  (sweeping || write),
      .read   (read),
      .addr   (address),
      .wdata  (sweeping ? 32'h0 : head.data),
      .mask   (sweeping ? 32'hffff_ffff : {{16{head.high}}, {16{head.low}}}),
      .rdata  (read_data[f])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
  end

  // capture and output stages
  logic        load_a;
  logic        load_b;
  logic        take_a;
  logic        take_b;
  logic        output_turn;
  logic        output_load;
  logic        output_last;
  logic        capture_sof;
  logic        capture_last;
  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic        clock_a;
  logic        clock_b;
  logic        clock_output;

  assign output_load = (!pkt_valid || pkt_ready) && (output_turn ? captured_b : captured_a);
  assign take_a = output_load && !output_turn;
  assign take_b = output_load && output_turn;
  assign load_a = pending_a && (!captured_a || take_a);
  assign load_b = pending_b && (!captured_b || take_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat <= '0;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      pending_sof <= 1'b0;
      pending_last <= 1'b0;
      captured_a <= 1'b0;
      captured_b <= 1'b0;
      output_turn <= 1'b0;
      pkt_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (read_a || read_b) begin
        read_beat <= read_beat + 9'd1;
      end
      if (read_a) begin
        pending_sof <= (read_beat == 9'd0);
      end
      if (read_b) begin
        pending_last <= (read_beat == 9'd511);
      end
      pending_a <= read_a || (pending_a && !load_a);
      pending_b <= read_b || (pending_b && !load_b);
      captured_a <= load_a || (captured_a && !take_a);
      captured_b <= load_b || (captured_b && !take_b);
      output_turn <= output_turn ^ output_load;
      pkt_valid <= output_load || (pkt_valid && !pkt_ready);
      frame_done <= pkt_valid && pkt_ready && output_last;
    end
  end

  // read data goes straight from the macro pins into gated flops
  clock_gate u_gate_a (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (clock_a)
  );

  clock_gate u_gate_b (
    .clk       (clk),
    .enable    (load_b),
    .scan_en   (scan_en),
    .gated_clk (clock_b)
  );

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (clock_output)
  );

  always_ff @(posedge clock_a or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= '0;
      capture_sof <= 1'b0;
    end else begin
      capture_a <= {read_data[1], read_data[0]};
      capture_sof <= pending_sof;
    end
  end

  always_ff @(posedge clock_b or negedge rst_n) begin
    if (!rst_n) begin
      capture_b <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_b <= {read_data[3], read_data[2]};
      capture_last <= pending_last;
    end
  end

  always_ff @(posedge clock_output or negedge rst_n) begin
    if (!rst_n) begin
      pkt_data <= '0;
      pkt_sof <= 1'b0;
      output_last <= 1'b0;
    end else begin
      pkt_data <= output_turn ? capture_b : capture_a;
      pkt_sof <= !output_turn && capture_sof;
      output_last <= output_turn && capture_last;
    end
  end

endmodule
