`timescale 1ns / 1ps

module tracker_tb;

  import tracker_model::*;

  localparam int RING_HALF_NS = 25;
  localparam int SYNC_AFTER_RELEASE = 280;
  localparam int LATENCY_LANE0 = 17;
  localparam int SIBLING_LATENCY = 20;
  localparam int CONTENDED_LATENCY = 24;

  // clocks and resets

  real period_ns = 6.451;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // ports

  logic [7:0]   iq_valid = '0;
  logic [7:0]   iq_sync = '0;
  logic [127:0] iq_i = '0;
  logic [127:0] iq_q = '0;
  logic         retune_valid;
  logic         retune_ready = 1'b1;
  logic [39:0]  retune_data;
  logic         mod_valid;
  logic         mod_half;
  logic         pkt_valid;
  logic         pkt_ready = 1'b1;
  logic [63:0]  pkt_data;
  logic         pkt_sof;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [14:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0;
  logic         ring_rsp_valid;
  logic         ring_rsp_ready = 1'b1;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;
  logic [45:0]  scan_out;

  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (46'd0),
    .scan_out       (scan_out),
    .iq_valid       (iq_valid),
    .iq_sync        (iq_sync),
    .iq_i           (iq_i),
    .iq_q           (iq_q),
    .retune_valid   (retune_valid),
    .retune_ready   (retune_ready),
    .retune_data    (retune_data),
    .mod_valid      (mod_valid),
    .mod_half       (mod_half),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_sof        (pkt_sof),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_ready (ring_rsp_ready),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error)
  );

  // results by check group

  model m;
  string test;
  int failures[string];
  int passes[string];
  int printed = 0;

  function automatic void check(string group, bit condition, string text);
    if (!failures.exists(group)) failures[group] = 0;
    if (!passes.exists(group)) passes[group] = 0;
    if (condition) begin
      passes[group]++;
    end else begin
      failures[group]++;
      if (printed < 60) $display("MISMATCH [%s] t=%0d %s", group, edges, text);
      printed++;
    end
  endfunction

  // tone table: A_I, A_Q, G_I, G_Q, noise amplitude

  logic [79:0] tone_table [0:TONES-1];
  int amp_i [TONES];
  int amp_q [TONES];
  int grad_i [TONES];
  int grad_q [TONES];
  int noise_amp [TONES];

  // environment: synthesizer and channelizer

  longint edges = 0;
  longint origin = 0;
  longint f_res [TONES];
  longint f_tone [TONES];
  int env_df [TONES];
  int env_df_next [TONES];
  longint env_df_at [TONES];
  int drift_rate [TONES];
  longint drift_start = 0;
  bit env_half = 1'b0;
  bit full_scale = 1'b0;
  int env_latency = 64;

  longint mod_at [$];
  bit mod_value [$];
  longint retune_at [$];
  int retune_tone [$];
  int retune_delta [$];
  longint step_at [$];
  int step_tone [$];
  int step_size [$];

  // bench state

  bit core_in_reset = 1'b1;
  longint reset_asserted_at = 0;
  longint reset_released_at = -1;
  longint ring_reset_cycles = 0;
  longint core_reset_ring_cycles = 0;
  longint ring_edges = 0;
  int retune_mode = 0;
  int pkt_mode = 0;
  int retune_percent = 50;
  int pkt_percent = 50;

  int deltas_seen [TONES];
  int lane_deltas [8];

  // cadence faults: a quiet channelizer lane, and an off-cadence sample after which the lane is not compared
  logic [7:0] lane_quiet = '0;
  longint off_cadence_at [8] = '{default: -1};
  int deltas_total = 0;
  int deltas_since_reset = 0;
  longint retune_presented = -1;
  bit retune_prev_valid = 1'b0;
  bit retune_prev_ready = 1'b0;
  logic [39:0] retune_prev_data;
  int latency_lane0 = -1;
  int latency_lane1 = -1;
  int latency_count = 0;
  bit latency_watch [TONES];
  int contended_watch [TONES];
  int contended_worst [3];
  int contended_count = 0;
  int largest_delta [TONES];
  int retune_last [TONES];
  longint release_edge = -1;
  longint sync_moves_at = -1;
  longint sync_origin = 0;
  longint ignored_from = -1;
  longint ignored_until = -1;

  bit pkt_prev_valid = 1'b0;
  bit pkt_prev_ready = 1'b0;
  logic [63:0] pkt_prev_data;
  bit pkt_prev_sof = 1'b0;
  bit pkt_started = 1'b0;
  int beat = 0;
  int beats_checked = 0;
  int frames_done = 0;
  longint frame_first = -1;
  longint frame_last = -1;
  int frames_in_window = 0;
  int stream_seen [TONES];
  longint accepted_at [8];
  int accepted_count = 0;
  int mod_steps_seen = 0;

  // arithmetic of the environment

  function automatic int clip16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic int noise(int address, longint t, int amplitude, int salt);
    longint unsigned h;
    if (amplitude == 0) return 0;
    h = longint'(t) * 64'd6364136223846793005 + longint'(address) * 64'd1442695040888963407 + longint'(salt) * 64'd40503;
    h = h ^ (h >> 29);
    h = h * 64'd2654435761;
    h = h ^ (h >> 31);
    return int'((h >> 11) % longint'(2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic longint resonance(int address, longint t);
    return f_res[address] + (longint'(drift_rate[address]) * (t - drift_start)) / 4096;
  endfunction

  function automatic longint offset(int address, longint t);
    return f_tone[address] - resonance(address, t);
  endfunction

  function automatic void make_sample(int address, longint t, output int i, output int q);
    longint x;
    x = offset(address, t) + (env_half ? -env_df[address] : env_df[address]);
    i = clip16(longint'(amp_i[address]) + longint'(grad_i[address]) * x + noise(address, t, noise_amp[address], 1));
    q = clip16(longint'(amp_q[address]) + longint'(grad_q[address]) * x + noise(address, t, noise_amp[address], 2));
    if (full_scale) i = env_half ? -32768 : 32767;
  endfunction

  // clk side: ports observed and driven at the falling edge

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    longint t;
    t = edges + 1;
    drive_ready();
    if (core_in_reset) begin
      quiet_in_reset(t);
    end else if (t > reset_released_at) begin
      observe_mod(t);
      observe_retune(t);
      observe_stream(t);
    end
    drive_samples(t);
  end

  // own generator, so that a run repeats whatever the simulator seeds
  int unsigned random_state = 32'h2545f491;

  function automatic int percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 100);
  endfunction

  task automatic drive_ready();
    case (retune_mode)
      0: retune_ready = 1'b1;
      1: retune_ready = 1'b0;
      3: retune_ready = (edges + 1 == release_edge);
      default: retune_ready = (percent() < retune_percent);
    endcase
    case (pkt_mode)
      0: pkt_ready = 1'b1;
      1: pkt_ready = 1'b0;
      default: pkt_ready = (percent() < pkt_percent);
    endcase
  endtask

  task automatic quiet_in_reset(longint t);
    if (t - reset_asserted_at < 3) return;
    check("reset", retune_valid === 1'b0, "retune_valid high in reset");
    check("reset", pkt_valid === 1'b0, "pkt_valid high in reset");
    check("reset", mod_valid === 1'b0, "mod_valid high in reset");
  endtask

  task automatic observe_mod(longint t);
    bit step;
    step = (mod_valid === 1'b1);
    check("sequencer", mod_valid !== 1'bx && (!step || mod_half !== 1'bx), "mod_ port unknown");
    m.group = "sequencer";
    m.tick(t, step, mod_half);
    if (step) begin
      mod_steps_seen++;
      env_latency = m.current().latency;
      mod_at.push_back(t + env_latency);
      mod_value.push_back(mod_half);
    end
  endtask

  task automatic observe_retune(longint t);
    int address;
    int delta;
    longint wait_cycles;
    bit fresh;
    check("retune", retune_valid !== 1'bx, "retune_valid unknown");
    if (t - reset_released_at < 256) check("reset", retune_valid !== 1'b1, "retune_valid high during the sweep");
    if (retune_prev_valid && !retune_prev_ready)
      check("retune", retune_valid === 1'b1 && retune_data === retune_prev_data, "retune_ port changed while stalled");
    fresh = retune_valid && (!retune_prev_valid || retune_prev_ready);
    if (fresh) retune_presented = edges;
    // the synthesizer applies a delta of a lane that is not compared too
    if (retune_valid === 1'b1 && retune_ready && !$isunknown(retune_data) && uncompared(int'(retune_data[39:29]) / 256, t)) begin
      address = int'(retune_data[39:29]);
      delta = int'($signed(retune_data[28:0]));
      deltas_seen[address]++;
      deltas_total++;
      retune_last[address] = delta;
      retune_at.push_back(t + env_latency);
      retune_tone.push_back(address);
      retune_delta.push_back(delta);
    end else if (retune_valid === 1'b1 && retune_ready) begin
      address = int'(retune_data[39:29]);
      delta = int'($signed(retune_data[28:0]));
      check("retune", !$isunknown(retune_data), "retune_data unknown");
      check("retune", delta >= -33554432 && delta < 33554432, $sformatf("delta %0d is not a 26-bit value", delta));
      m.group = "retune";
      if (m.sent(address, delta, t, wait_cycles)) begin
        longint offered;
        int lane;
        offered = t - wait_cycles;
        lane = (address / 256) % 2;
        if (latency_watch[address]) begin
          int cycles;
          cycles = int'(retune_presented - offered);
          $display("NOTE latency p%0d lane %0d tone %0d: %0d cycles", address / 512, lane, address % 256, cycles);
          check("latency", cycles <= 20, $sformatf("tone %0d latency %0d over 20", address, cycles));
          check("latency", cycles == LATENCY_LANE0 + lane, $sformatf("tone %0d lane %0d latency %0d, expected %0d", address, lane, cycles, LATENCY_LANE0 + lane));
          if (lane == 0 && cycles > latency_lane0) latency_lane0 = cycles;
          if (lane == 1 && cycles > latency_lane1) latency_lane1 = cycles;
          latency_count++;
          latency_watch[address] = 0;
        end
        if (contended_watch[address] != 0) begin
          int cycles;
          cycles = int'(retune_presented - offered);
          $display("NOTE contended latency (%s) p%0d lane %0d tone %0d: %0d cycles", (contended_watch[address] == 1) ? "both lanes" : "every lane",
                   address / 512, lane, address % 256, cycles);
          if (cycles > contended_worst[contended_watch[address]]) contended_worst[contended_watch[address]] = cycles;
          contended_count++;
          contended_watch[address] = 0;
        end
      end
      if (magnitude(delta) > magnitude(largest_delta[address])) largest_delta[address] = delta;
      retune_last[address] = delta;
      deltas_seen[address]++;
      lane_deltas[address / 256]++;
      deltas_total++;
      deltas_since_reset++;
      retune_at.push_back(t + env_latency);
      retune_tone.push_back(address);
      retune_delta.push_back(delta);
    end
    retune_prev_valid = (retune_valid === 1'b1);
    retune_prev_ready = retune_ready;
    retune_prev_data = retune_data;
  endtask

  task automatic observe_stream(longint t);
    bit fresh;
    check("stream", pkt_valid !== 1'bx, "pkt_valid unknown");
    if (t - reset_released_at < 256) check("reset", pkt_valid !== 1'b1, "pkt_valid high during the sweep");
    if (pkt_prev_valid && !pkt_prev_ready)
      check("stream", pkt_valid === 1'b1 && pkt_data === pkt_prev_data && pkt_sof === pkt_prev_sof, "pkt_ port changed while stalled");
    fresh = (pkt_valid === 1'b1) && (!pkt_prev_valid || pkt_prev_ready);
    if (fresh) check_beat(edges);
    if (pkt_valid === 1'b1 && pkt_ready) begin
      accepted_at[accepted_count % 8] = t;
      accepted_count++;
      beat++;
      if (beat == 512) begin
        beat = 0;
        frames_done++;
        if (frame_first >= 0 && pkt_mode == 0) begin
          frame_last = t;
          frames_in_window++;
        end
      end
      if (beat == 0 && pkt_mode == 0 && frame_first < 0) frame_first = t;
      if (pkt_mode != 0) begin
        frame_first = -1;
        frames_in_window = 0;
      end
    end
    pkt_prev_valid = (pkt_valid === 1'b1);
    pkt_prev_ready = pkt_ready;
    pkt_prev_data = pkt_data;
    pkt_prev_sof = pkt_sof;
  endtask

  task automatic check_beat(longint presented);
    int word;
    int pair;
    longint read;
    check("stream", !$isunknown(pkt_data) && pkt_sof !== 1'bx, "pkt_data unknown");
    if (!pkt_started) begin
      check("stream", pkt_sof === 1'b1, "first beat after reset has no pkt_sof");
      pkt_started = 1;
      beat = 0;
    end else begin
      check("stream", pkt_sof === (beat == 0), $sformatf("pkt_sof %0b on beat %0d", pkt_sof, beat));
    end
    // the stream may hold a few beats read before a stall of pkt_ready
    read = (accepted_count >= 8) ? accepted_at[accepted_count % 8] : presented;
    if (read > presented) read = presented;
    word = beat / 2;
    pair = beat % 2;
    for (int half_word = 0; half_word < 4; half_word++) begin
      int feedline;
      int address;
      int value;
      string seen;
      feedline = 2 * pair + half_word / 2;
      address = feedline * 512 + (word / 128) * 256 + (word % 128) * 2 + (half_word % 2);
      value = int'($signed(pkt_data[16 * half_word +: 16]));
      m.group = "stream";
      if (uncompared(address / 256, presented))
        check("stream", 1, "");
      else if (!m.stream_allows(address, value, read, presented, seen))
        check("stream", 0, $sformatf("beat %0d tone %0d (p%0d lane %0d tone %0d) streamed %0d, model %s",
                                     beat, address, feedline, (word / 128), (word % 128) * 2 + (half_word % 2), value, seen));
      else
        check("stream", 1, "");
      stream_seen[address] = value;
    end
    beats_checked++;
  endtask

  task automatic drive_samples(longint t);
    bit slot;
    int tone;
    flags_t f;

    while (mod_at.size() > 0 && mod_at[0] <= t) begin
      env_half = mod_value.pop_front();
      void'(mod_at.pop_front());
    end
    while (retune_at.size() > 0 && retune_at[0] <= t) begin
      int address;
      address = retune_tone.pop_front();
      f_tone[address] += retune_delta.pop_front();
      void'(retune_at.pop_front());
    end
    while (step_at.size() > 0 && step_at[0] <= t) begin
      int address;
      address = step_tone.pop_front();
      f_res[address] += step_size.pop_front();
      void'(step_at.pop_front());
    end

    if (sync_moves_at >= 0 && t >= sync_moves_at) begin
      origin = sync_origin;
      sync_moves_at = -1;
    end
    slot = ((t - origin) % 2) == 0;
    tone = int'(((t - origin) / 2) % 256);
    iq_valid = slot ? ~lane_quiet : 8'h00;
    iq_sync = (slot && tone == 0) ? ~lane_quiet : 8'h00;
    for (int lane = 0; lane < 8; lane++) begin
      if (off_cadence_at[lane] < 0) continue;
      if (t == off_cadence_at[lane] - 1 || t == off_cadence_at[lane] + 1) iq_valid[lane] = 1'b0;
      if (t == off_cadence_at[lane]) {iq_valid[lane], iq_sync[lane]} = 2'b11;
    end
    if (!slot) return;
    if (!core_in_reset) f = m.classify(t);
    for (int lane = 0; lane < 8; lane++) begin
      int address;
      int i;
      int q;
      address = lane * 256 + tone;
      if (env_df_at[address] >= 0 && t >= env_df_at[address]) begin
        env_df[address] = env_df_next[address];
        env_df_at[address] = -1;
      end
      make_sample(address, t, i, q);
      iq_i[16 * lane +: 16] = i[15:0];
      iq_q[16 * lane +: 16] = q[15:0];
      // the lane ignores the slot of a sync out of step and the seven after it
      if (!core_in_reset && t > reset_released_at && !uncompared(lane, t) && !(t >= ignored_from && t < ignored_until)) begin
        m.group = "model";
        m.sample(t, lane, tone, i, q, f);
      end
    end
  endtask

  function automatic bit uncompared(int lane, longint t);
    return off_cadence_at[lane] >= 0 && t >= off_cadence_at[lane] - 1;
  endfunction

  // ring side

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    ring_reset_cycles <= ring_rst_n ? 0 : ring_reset_cycles + 1;
    core_reset_ring_cycles <= core_in_reset ? core_reset_ring_cycles + 1 : 0;
  end

  // the busy flag reaches the host side through two ring_clk flops, so a core reset
  // shorter than that is seen by the host only after it has ended
  longint core_busy_from = 0;
  longint core_busy_until = 0;

  always @(negedge ring_clk) begin
    if (ring_reset_cycles >= 1) begin
      check("reset", ring_req_ready === 1'b0, "ring_req_ready high in ring reset");
      check("reset", ring_rsp_valid === 1'b0, "ring_rsp_valid high in ring reset");
    end
    if (ring_edges >= core_busy_from && (core_in_reset || ring_edges < core_busy_until))
      check("reset", ring_req_ready !== 1'b1, "ring_req_ready high while the core is in reset or sweeping");
  end

  int response_stall = 0;
  event request_taken;

  task automatic ring_access(input bit write, input int node, input int offset, input int wdata,
                             output int rdata, output bit error, output bit answered,
                             output longint t_request, output longint t_response, input int patience = 4000,
                             input bit at_once = 0);
    int waited;
    answered = 0;
    error = 0;
    rdata = 0;
    t_request = -1;
    t_response = -1;
    if (!at_once) @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = {node[2:0], offset[11:0]};
    ring_req_wdata = wdata;
    waited = 0;
    forever begin
      #1;
      if (ring_req_ready === 1'b1 && ring_rst_n) break;
      @(negedge ring_clk);
      waited++;
      if (waited > patience || !ring_rst_n) begin
        ring_req_valid = 1'b0;
        return;
      end
    end
    t_request = edges;
    -> request_taken;
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    if (response_stall > 0) ring_rsp_ready = 1'b0;
    waited = 0;
    forever begin
      if (!ring_rst_n) begin
        ring_rsp_ready = 1'b1;
        return;
      end
      if (ring_rsp_valid === 1'b1) break;
      @(negedge ring_clk);
      waited++;
      if (waited > patience) begin
        ring_rsp_ready = 1'b1;
        return;
      end
    end

    // the response must hold while the host is not ready for it
    if (response_stall > 0) begin
      logic [31:0] held_rdata;
      logic held_error;
      held_rdata = ring_rsp_rdata;
      held_error = ring_rsp_error;
      repeat (response_stall) begin
        @(negedge ring_clk);
        check("ring", ring_rsp_valid === 1'b1 && ring_rsp_rdata === held_rdata && ring_rsp_error === held_error,
              "ring response changed while ring_rsp_ready was low");
      end
      ring_rsp_ready = 1'b1;
    end
    t_response = edges;
    answered = 1;
    rdata = ring_rsp_rdata;
    error = ring_rsp_error;
    check("ring", !$isunknown(ring_rsp_error) && (!write ? !$isunknown(ring_rsp_rdata) : 1'b1), "ring response unknown");
    @(posedge ring_clk);
  endtask

  task automatic ring_write(int node, int offset, int value, bit expect_error = 0, bit at_once = 0);
    int rdata;
    bit error;
    bit answered;
    longint t_request;
    longint t_response;
    if (node >= 1 && node <= 4 && offset == 1) m.clamp_begin(node, value);
    ring_access(1, node, offset, value, rdata, error, answered, t_request, t_response, 4000, at_once);
    if (node >= 1 && node <= 4 && offset == 1) m.clamp_end(node);
    check("ring", answered, $sformatf("write node %0d offset 0x%0h not answered", node, offset));
    check("ring", !answered || error == expect_error, $sformatf("write node %0d offset 0x%0h error %0b", node, offset, error));
    if (answered && !error) begin
      m.group = "ring";
      m.register_written(node, offset, value, t_request, t_response);
    end
  endtask

  task automatic ring_read(int node, int offset, output int value, input bit expect_error = 0);
    bit error;
    bit answered;
    longint t_request;
    longint t_response;
    ring_access(0, node, offset, 0, value, error, answered, t_request, t_response);
    check("ring", answered, $sformatf("read node %0d offset 0x%0h not answered", node, offset));
    check("ring", !answered || error == expect_error, $sformatf("read node %0d offset 0x%0h error %0b", node, offset, error));
  endtask

  task automatic ring_expect(int node, int offset, int expected);
    int value;
    ring_read(node, offset, value);
    check("ring", value == expected, $sformatf("node %0d offset 0x%0h read 0x%0h, expected 0x%0h", node, offset, value, expected));
  endtask

  task automatic df_write(int address, int value);
    int rdata;
    bit error;
    bit answered;
    longint t_request;
    longint t_response;
    int node;
    int offset;
    node = address / 512 + 1;
    offset = 12'h800 + (address % 512);
    m.df_begin(address, value);
    ring_access(1, node, offset, value, rdata, error, answered, t_request, t_response);
    check("ring", answered && !error, $sformatf("DF write tone %0d failed", address));
    m.df_end(address);
  endtask

  // the synthesizer takes a new DF at a period start, and the tracker's write follows it
  task automatic df_prepare(int address, int value);
    env_df_next[address] = value;
    env_df_at[address] = m.next_boundary(edges + 1);
  endtask

  // test steps

  task automatic wait_edges(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint t);
    while (edges + 1 < t) @(negedge clk);
  endtask

  task automatic wait_started();
    int guard;
    guard = 0;
    while (!m.started && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    check("sequencer", m.started, "no mod step after reset");
    check("sequencer", m.first_step_delay >= 798 && m.first_step_delay <= 812,
          $sformatf("first mod step %0d cycles after rst_n release_at", m.first_step_delay));
  endtask

  function automatic longint period_start(int j);
    schedule s;
    s = m.current();
    return s.b0() + longint'(j) * 2 * s.h;
  endfunction

  function automatic longint period_cycles();
    return 2 * m.current().h;
  endfunction

  // write MOD_N just after a period start at the port, then wait for the new schedule
  task automatic set_n(int n);
    longint start;
    start = m.next_period_start(edges + 1);
    wait_until(start + 2);
    ring_write(0, 0, n);
    wait_until(m.restart_e + 2);
    check("sequencer", m.current().n == n, $sformatf("restart to N = %0d not seen", n));
    while (m.next_k == 0) @(negedge clk);
  endtask

  // kept in time order, because the environment applies steps from the front
  task automatic step_tone_at(longint t, int address, int size);
    int index;
    index = step_at.size();
    while (index > 0 && step_at[index - 1] > t) index--;
    step_at.insert(index, t);
    step_tone.insert(index, address);
    step_size.insert(index, size);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_asserted_at = edges + 1;
    core_busy_from = ring_edges + 3;
    m.reset(edges + 1);
    accepted_count = 0;
    pkt_started = 0;
    retune_prev_valid = 0;
    pkt_prev_valid = 0;
    deltas_since_reset = 0;
    for (int a = 0; a < TONES; a++) begin
      env_df[a] = 16'h0100;
      env_df_at[a] = -1;
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_released_at = edges + 1;
    core_busy_until = ring_edges + 20;
    m.released(edges + 1);
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    core_reset_release();
  endtask

  // both resets asserted in the same instant, each held for its own minimum
  task automatic both_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_reset_assert();
    repeat (4) @(negedge clk);
    core_reset_release();
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    longint release_edge;
    release_edge = 40;
    origin = release_edge + SYNC_AFTER_RELEASE - 512;
    // a falling edge on both resets clears every flop at once, whatever the start state
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    m.reset(0);
    wait_until(release_edge - 1);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_released_at = edges + 1;
    core_busy_until = ring_edges + 20;
    m.released(edges + 1);
    core_in_reset = 1'b0;
    wait_started();
  endtask

  function automatic int tone_address(int lane, int tone);
    return lane * 256 + tone;
  endfunction

  // tracking is judged on the environment: offset of the tone from its resonance
  task automatic expect_on_resonance(string group, int address, longint limit);
    longint off;
    off = offset(address, edges + 1);
    check(group, off <= limit && off >= -limit,
          $sformatf("tone %0d is %0d off resonance after %0d deltas (limit %0d)", address, off, deltas_seen[address], limit));
  endtask

  task automatic drain(int frames);
    retune_mode = 0;
    pkt_mode = 0;
    wait_edges(frames * 512);
  endtask

  // runs

  task automatic run_workload();
    power_on();
    drift_start = period_start(0);
    for (int a = 0; a < TONES; a++) drift_rate[a] = ((a * 37) % 9 - 4) * 30;
    wait_until(period_start(4) + 600);
    drift_rate = '{default: 0};
    if (frames_in_window > 0) begin
      real khz;
      khz = real'(frames_in_window) / (real'(frame_last - frame_first) * period_ns) * 1.0e6;
      $display("FIGURE tone_refresh_khz %0.1f", khz);
      check("throughput", khz > 300.0, $sformatf("refresh %0.1f kHz below 303 kHz", khz));
    end else begin
      check("throughput", 0, "no complete frame streamed");
    end
    $display("NOTE workload: %0d deltas, %0d beats checked", deltas_total, beats_checked);
  endtask

  task automatic run_latency();
    int first_set [$];
    int second_set [$];
    power_on();
    first_set.push_back(tone_address(0, 255));
    first_set.push_back(tone_address(3, 40));
    first_set.push_back(tone_address(5, 128));
    first_set.push_back(tone_address(4, 200));
    second_set.push_back(tone_address(6, 255));
    second_set.push_back(tone_address(1, 90));
    second_set.push_back(tone_address(2, 7));
    foreach (first_set[n]) begin
      latency_watch[first_set[n]] = 1;
      step_tone_at(period_start(1), first_set[n], 600);
    end
    foreach (second_set[n]) begin
      latency_watch[second_set[n]] = 1;
      step_tone_at(period_start(2), second_set[n], -600);
    end
    // contention: both lanes of partition 1 end a period on their last slot, then both lanes of every partition
    for (int lane = 2; lane < 4; lane++) begin
      contended_watch[tone_address(lane, 255)] = 1;
      step_tone_at(period_start(3), tone_address(lane, 255), 600);
    end
    // tone 255 of lane 1 alone, since its delta would follow lane 0's at the port in the first set
    latency_watch[tone_address(7, 255)] = 1;
    step_tone_at(period_start(4), tone_address(7, 255), 600);
    wait_until(period_start(5) + 1024);
    check("latency", latency_count == 8, $sformatf("%0d of 8 latencies measured", latency_count));
    // the figure is the worse lane, since lane 1 runs a cycle behind lane 0
    $display("NOTE latency: lane 0 tones %0d cycles, lane 1 tones %0d cycles", latency_lane0, latency_lane1);
    if (latency_lane0 >= 0 || latency_lane1 >= 0) $display("FIGURE retune_latency_cycles %0d", (latency_lane1 > latency_lane0) ? latency_lane1 : latency_lane0);

    for (int lane = 0; lane < 8; lane++) begin
      contended_watch[tone_address(lane, 255)] = 2;
      step_tone_at(period_start(6), tone_address(lane, 255), (lane % 2) ? 600 : -600);
    end
    wait_until(period_start(7) + 1024);
    check("latency", contended_count == 10, $sformatf("%0d of 10 contended latencies measured", contended_count));
    check("latency", contended_worst[1] <= SIBLING_LATENCY, $sformatf("both lanes of a partition: latency %0d over %0d", contended_worst[1], SIBLING_LATENCY));
    check("latency", contended_worst[2] <= CONTENDED_LATENCY, $sformatf("every lane at once: latency %0d over %0d", contended_worst[2], CONTENDED_LATENCY));
    $display("NOTE latency with both lanes of a partition: %0d cycles", contended_worst[1]);
    $display("FIGURE retune_latency_contended_cycles %0d", contended_worst[2]);
  endtask

  task automatic run_backpressure();
    longint t0;
    int stepped [$];
    power_on();
    set_n(8);
    for (int lane = 0; lane < 8; lane++)
      for (int tone = 7; tone < 256; tone += 51) stepped.push_back(tone_address(lane, tone));
    foreach (stepped[n]) step_tone_at(period_start(1), stepped[n], (n % 2) ? 450 : -450);
    wait_until(period_start(2) - 1200);
    retune_mode = 1;
    pkt_mode = 2;
    pkt_percent = 70;
    wait_until(period_start(4) + 700);
    retune_mode = 2;
    retune_percent = 40;
    pkt_mode = 1;
    wait_until(period_start(6));
    pkt_mode = 2;
    pkt_percent = 30;
    wait_until(period_start(7));
    drain(16);
    foreach (stepped[n]) begin
      check("backpressure", deltas_seen[stepped[n]] == 1, $sformatf("tone %0d got %0d deltas", stepped[n], deltas_seen[stepped[n]]));
      expect_on_resonance("backpressure", stepped[n], 128);
    end
    void'(m.owing(edges + 1, 2048, 1));
  endtask

  task automatic run_ring();
    int value;
    int target;
    power_on();

    ring_expect(0, 0, 16);
    ring_expect(0, 1, 64);
    ring_expect(0, 2, 4);
    ring_expect(0, 3, 1);
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, 0, 16'h0100);
      ring_expect(node, 1, 16'h7fff);
      ring_expect(node, 2, 4);
      ring_expect(node, 3, 1);
      ring_expect(node, 6, 2);
    end

    // configuration round trip, with the host slow to take the responses
    response_stall = 3;
    for (int node = 1; node <= 4; node++) begin
      ring_write(node, 0, 16'h0180 + node);
      ring_write(node, 1, 16'h4000 + node);
      ring_write(node, 2, node);
      ring_write(node, 3, 2 + node);
    end
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, 0, 16'h0180 + node);
      ring_expect(node, 1, 16'h4000 + node);
      ring_expect(node, 2, node);
      ring_expect(node, 3, 2 + node);
    end
    response_stall = 0;
    ring_write(0, 2, 6);
    ring_expect(0, 2, 6);
    ring_write(0, 2, 4);
    ring_write(0, 1, 64);

    // per-tone DF
    for (int node = 1; node <= 4; node++) begin
      df_write((node - 1) * 512 + 77, 16'h0140);
      df_write((node - 1) * 512 + 256 + 200, 16'h00c0);
    end
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, 12'h800 + 77, 16'h0140);
      ring_expect(node, 12'h800 + 256 + 200, 16'h00c0);
      ring_expect(node, 12'h800 + 78, 16'h0100);
    end

    // errors
    for (int node = 5; node <= 7; node++) ring_read(node, 0, value, 1);
    ring_read(0, 6, value, 1);
    ring_read(0, 12'h100, value, 1);
    ring_read(1, 7, value, 1);
    ring_read(2, 12'h7ff, value, 1);
    ring_read(3, 12'ha00, value, 1);
    ring_write(4, 12'hb05, 1, 1);
    ring_write(6, 0, 1, 1);

    // a DF write that lands on the period end of its own tone
    target = tone_address(4, 60);
    step_tone_at(period_start(1), target, 500);
    begin
      longint end_slot;
      end_slot = period_start(2) - 512 + ((60 * 2 - (period_start(2) - origin)) % 512 + 512) % 512;
      for (int a = 0; a < 2; a++) begin
        int address;
        address = target + a * 256;
        wait_until(end_slot - 40 - a * 20);
        df_write(address, 16'h0100);
      end
    end

    $display("NOTE ring: %0d DF writes met their tone's period end", m.df_meetings);
    check("ring", m.df_meetings > 0, "no DF write met its tone's period end");

    // counters and status
    wait_until(period_start(3) + 2048);
    ring_expect(0, 3, 1);
    ring_read(0, 5, value);
    check("ring", value == deltas_since_reset, $sformatf("RETUNES %0d, port saw %0d", value, deltas_since_reset));
    for (int node = 1; node <= 4; node++) begin
      ring_read(node, 4, value);
      check("ring", value == lane_deltas[2 * (node - 1)], $sformatf("node %0d RETUNES_L0 %0d, port saw %0d", node, value, lane_deltas[2 * (node - 1)]));
      ring_read(node, 5, value);
      check("ring", value == lane_deltas[2 * (node - 1) + 1], $sformatf("node %0d RETUNES_L1 %0d, port saw %0d", node, value, lane_deltas[2 * (node - 1) + 1]));
    end
    begin
      int frames_before;
      frames_before = frames_done;
      ring_read(0, 4, value);
      check("ring", value >= frames_before - 1 && value <= frames_done + 1, $sformatf("FRAMES %0d, stream gave %0d..%0d", value, frames_before, frames_done));
    end

    // invalid N is refused and leaves the schedule alone
    wait_until(m.next_period_start(edges + 1) + 4);
    ring_write(0, 0, 7, 1);
    ring_write(0, 0, 66, 1);
    ring_write(0, 0, 6, 1);
    ring_expect(0, 0, 16);
    df_sweep();
  endtask

  // A DF write uses a write cycle that no period end needs, and at a period boundary those run in every write cycle
  // from the write-back of the frame's first tone on, so only a write landing in the first cycles of that frame can
  // meet a write-back in flight. One write a period is aimed there, at the first tone of the frame in each lane in
  // turn. The ring clock drifts against the frame by about four cycles a period, so the writes land at different
  // points of the tone's pipeline. The tones drift, and a tone that failed to reseed would stream a shift.
  localparam int RING_LANDING = 15;

  task automatic df_sweep();
    set_n(8);
    drift_start = edges;
    for (int k = 0; k < 8; k++) begin
      longint frame;
      longint first;
      int lane;
      int tone;
      int address;
      int rdata;
      bit error;
      bit answered;
      longint t_request;
      longint t_response;
      frame = m.next_period_start(edges + 1 + 600) + m.current().latency - 512;
      first = frame + ((origin - frame) % 2 + 2) % 2;
      lane = (k / 2) % 2;
      tone = int'(((first - origin) / 2) % 256);
      address = tone_address(lane, tone);
      drift_rate[address] = (k % 2) ? 40 : -40;
      noise_amp[address] = 2;
      wait_until(frame - 100);
      do @(negedge ring_clk); while (edges + 1 + RING_LANDING <= first + 2 * (k % 3));

      // a node 1 write reaches the partition at least RING_LANDING edges after its request, so after the frame's
      // first sample, and the model takes it as later than that period end's read
      fork
        ring_access(1, 1, 12'h800 + lane * 256 + tone, 16'h0100, rdata, error, answered, t_request, t_response, 4000, 1);
        begin
          wait_until(first + 1);
          m.df_begin(address, 16'h0100);
        end
      join
      check("ring", answered && !error, $sformatf("DF write tone %0d failed", address));
      m.df_end(address);
    end
    wait_until(m.next_period_start(edges + 1) + 2 * period_cycles());
    $display("NOTE ring: %0d DF writes met their tone's period end in all", m.df_meetings);
  endtask

  localparam int DF_TONE = 100;
  localparam int ANSWER_WINDOW = 16;

  // reset injection beside a ring read, at a chosen cycle of it
  bit inject_core = 1'b0;
  int inject_delay = 0;
  bit inject_done = 1'b0;
  event inject_go;

  bit inject_between = 1'b0;

  initial begin
    forever begin
      @(inject_go);
      if (inject_between) begin
        // asserted between ring_clk edges, a number of clk cycles after the edge that takes the request
        @(request_taken);
        @(posedge ring_clk);
        repeat (inject_delay) @(negedge clk);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        inject_done = 1'b1;
        continue;
      end
      wait (ring_req_valid === 1'b1);
      @(negedge ring_clk);
      if (inject_core) begin
        repeat (inject_delay) @(negedge clk);
        core_reset(4);
      end else begin
        repeat (inject_delay) @(negedge ring_clk);
        ring_reset(4);
      end
      inject_done = 1'b1;
    end
  end

  task automatic interrupted_read(bit core_side, int delay, int node, int offset,
                                  output bit answered, output bit error, output int value);
    longint t_request;
    longint t_response;
    inject_core = core_side;
    inject_delay = delay;
    inject_done = 1'b0;
    -> inject_go;
    ring_access(0, node, offset, 0, value, error, answered, t_request, t_response, 200);
    wait (inject_done);
  endtask

  // the lanes count tones from the sync that the bench drives
  task automatic wait_tone(int tone);
    while (((edges + 1 - origin) / 2) % 256 != tone % 256) @(negedge clk);
  endtask

  // a ring reset ends on a falling ring_clk edge, and the request is presented on that same edge
  task automatic after_reset_access(bit core_side);
    int value;
    bit error;
    bit answered;
    longint t_request;
    longint t_response;
    ring_access(0, 1, 0, 0, value, error, answered, t_request, t_response, 400, !core_side);
    check("reset", answered, $sformatf("access after %s reset not answered", core_side ? "core" : "ring"));
    if (core_side && answered && t_request - reset_released_at < 256) begin
      check("reset", error, $sformatf("request accepted %0d cycles after core reset was served", t_request - reset_released_at));
      check("reset", ring_edges < core_busy_from + 2, "host accepted a request after it saw the core busy");
      ring_access(0, 1, 0, 0, value, error, answered, t_request, t_response, 400);
      check("reset", answered && t_request - reset_released_at >= 256, "second access after core reset not held off by the sweep");
    end
    check("reset", answered && !error, $sformatf("access after %s reset: error %0b", core_side ? "core" : "ring", error));
    check("reset", value == 16'h0100 || !core_side, $sformatf("THRESHOLD 0x%0h after core reset", value));
  endtask

  task automatic run_resets();
    int value;
    bit error;
    bit answered;
    int stepped [$];
    int transfer;
    longint t_request;
    longint t_response;
    int slot_wait;
    power_on();
    stepped.push_back(tone_address(0, 30));
    stepped.push_back(tone_address(3, 31));
    stepped.push_back(tone_address(5, 200));
    stepped.push_back(tone_address(7, 250));

    // ring reset alone in mid-traffic, core keeps tracking
    ring_write(1, 0, 16'h0180);
    foreach (stepped[n]) step_tone_at(period_start(1), stepped[n], 500);
    wait_until(period_start(1) + 1000);
    ring_reset(4);
    after_reset_access(0);
    ring_expect(1, 0, 16'h0180);
    wait_until(period_start(2) + 3000);
    foreach (stepped[n]) check("reset", deltas_seen[stepped[n]] == 1, $sformatf("tone %0d got %0d deltas across a ring reset", stepped[n], deltas_seen[stepped[n]]));

    // core reset alone in mid-traffic
    wait_until(period_start(2) + 5000);
    core_reset(4);
    after_reset_access(1);
    wait_started();
    foreach (stepped[n]) step_tone_at(period_start(1), stepped[n], -500);
    wait_until(period_start(2) + 3000);
    foreach (stepped[n]) begin
      check("reset", deltas_seen[stepped[n]] == 2, $sformatf("tone %0d got %0d deltas after a core reset", stepped[n], deltas_seen[stepped[n]]));
      expect_on_resonance("reset", stepped[n], 128);
    end

    // both together
    both_reset();
    after_reset_access(1);
    wait_started();

    // measure one transfer, then reset each side at each of its cycles
    ring_access(0, 1, 0, 0, value, error, answered, t_request, t_response);
    transfer = int'(t_response - t_request) + 4;
    $display("NOTE ring read takes %0d clk cycles", transfer - 4);
    for (int delay = 0; delay <= transfer / 8 + 2; delay++) begin
      interrupted_read(0, delay, 1, 0, answered, error, value);
      check("reset", !answered || (!error && value == 16'h0100), $sformatf("ring reset at %0d: answered %0b error %0b value 0x%0h", delay, answered, error, value));
      after_reset_access(0);
    end
    inject_between = 1;
    for (int delay = 0; delay <= transfer + 8; delay++) begin
      interrupted_read(0, delay, 1, 0, answered, error, value);
      check("reset", !answered || (!error && value == 16'h0100),
            $sformatf("ring reset %0d clk cycles into a read: answered %0b error %0b value 0x%0h", delay, answered, error, value));
      after_reset_access(0);
    end
    inject_between = 0;
    for (int delay = 0; delay <= transfer; delay++) begin
      interrupted_read(1, delay, 1, 0, answered, error, value);
      check("reset", answered, $sformatf("core reset at %0d: request never answered", delay));
      check("reset", !answered || error || value == 16'h0100, $sformatf("core reset at %0d: read 0x%0h", delay, value));
      after_reset_access(1);
    end
    wait_started();

    // ring reset while a DF read waits for its slot
    wait_tone(DF_TONE + 1);
    ring_access(0, 1, 12'h800 + DF_TONE, 0, value, error, answered, t_request, t_response);
    check("reset", answered && !error && value == 16'h0100, $sformatf("DF read of tone %0d: error %0b value 0x%0h", DF_TONE, error, value));
    slot_wait = int'(real'(t_response - t_request) * period_ns / (2 * RING_HALF_NS));
    $display("NOTE DF read of tone %0d takes %0d ring_clk cycles", DF_TONE, slot_wait);
    for (int point = 0; point < 5; point++) begin
      int delay;
      int threshold;
      delay = 2 + point * (slot_wait - 16) / 4;
      threshold = 16'h0140 + 16'h0010 * point;
      wait_tone(DF_TONE + 1);
      interrupted_read(0, delay, 1, 12'h800 + DF_TONE, answered, error, value);
      check("reset", !answered || (!error && value == 16'h0100),
            $sformatf("ring reset %0d cycles into a DF read: answered %0b error %0b value 0x%0h", delay, answered, error, value));

      // the abandoned read still finishes in the core, and its data must not answer this write
      ring_access(1, 1, 0, threshold, value, error, answered, t_request, t_response);
      check("reset", answered && !error && value == 0,
            $sformatf("write after a ring reset %0d cycles into a DF read: answered %0b error %0b rdata 0x%0h", delay, answered, error, value));
      if (answered && !error) begin
        m.group = "ring";
        m.register_written(1, 0, threshold, t_request, t_response);
      end
      ring_expect(1, 0, threshold);
    end
    ring_write(1, 0, 16'h0100);

    // core reset around the core's answer to a node 0 read
    for (int delay = 0; delay <= ANSWER_WINDOW; delay++) begin
      ring_write(0, 1, 60);
      interrupted_read(1, delay, 0, 1, answered, error, value);
      check("reset", answered, $sformatf("core reset %0d cycles into a LATENCY read: never answered", delay));
      check("reset", !answered || (error ? value == 0 : value == 60),
            $sformatf("core reset %0d cycles into a LATENCY read: error %0b value %0d", delay, error, value));
      after_reset_access(1);
      ring_expect(0, 1, 64);
    end
    wait_started();
    wait_until(period_start(0) + 2000);
  endtask

  task automatic run_modes();
    int first [$];
    int second [$];
    int third [$];
    int fourth [$];
    int fifth [$];
    longint t_sent;
    power_on();
    first.push_back(tone_address(0, 10));
    first.push_back(tone_address(2, 120));
    first.push_back(tone_address(5, 201));
    first.push_back(tone_address(7, 254));
    second.push_back(tone_address(1, 11));
    second.push_back(tone_address(3, 121));
    second.push_back(tone_address(4, 202));
    second.push_back(tone_address(6, 253));
    third.push_back(tone_address(0, 12));
    third.push_back(tone_address(3, 122));
    third.push_back(tone_address(4, 33));
    third.push_back(tone_address(7, 44));
    fourth.push_back(tone_address(1, 50));
    fourth.push_back(tone_address(2, 60));
    fourth.push_back(tone_address(5, 70));
    fourth.push_back(tone_address(6, 80));
    fifth.push_back(tone_address(0, 150));
    fifth.push_back(tone_address(2, 151));
    fifth.push_back(tone_address(5, 152));
    fifth.push_back(tone_address(7, 153));

    // N = 8, then a retune that meets a change of N
    set_n(8);
    foreach (first[n]) step_tone_at(period_start(1), first[n], 500);
    foreach (second[n]) step_tone_at(period_start(2), second[n], -500);
    wait_until(period_start(2) + 800);
    retune_mode = 1;
    wait_until(m.next_period_start(edges + 1) + 2);
    ring_write(0, 0, 10);
    wait_until(m.restart_e + 2);
    while (m.next_k == 0) @(negedge clk);
    wait_until(period_start(1) + 200);
    retune_mode = 0;

    // DF writes: one on tones that were just retuned, one on quiet tones
    foreach (third[n]) step_tone_at(period_start(2), third[n], 400);
    foreach (fourth[n]) df_prepare(fourth[n], 16'h0180);
    wait_until(period_start(2) + 8);
    foreach (fourth[n]) df_write(fourth[n], 16'h0180);
    wait_until(period_start(2) + 1000);
    foreach (third[n]) df_prepare(third[n], 16'h00e0);
    wait_until(period_start(3) + 8);
    foreach (third[n]) df_write(third[n], 16'h00e0);
    foreach (fourth[n]) step_tone_at(period_start(4), fourth[n], -400);
    wait_until(period_start(6) + 1000);

    foreach (first[n]) begin
      check("modes", deltas_seen[first[n]] == 1, $sformatf("tone %0d got %0d deltas around a change of N", first[n], deltas_seen[first[n]]));
      expect_on_resonance("modes", first[n], 128);
    end
    foreach (second[n]) begin
      check("modes", deltas_seen[second[n]] == 1, $sformatf("tone %0d got %0d deltas around a change of N", second[n], deltas_seen[second[n]]));
      expect_on_resonance("modes", second[n], 128);
    end
    foreach (third[n]) begin
      check("modes", deltas_seen[third[n]] == 1, $sformatf("tone %0d got %0d deltas around a DF write", third[n], deltas_seen[third[n]]));
      expect_on_resonance("modes", third[n], 128);
    end
    foreach (fourth[n]) begin
      check("modes", deltas_seen[fourth[n]] == 1, $sformatf("tone %0d got %0d deltas after a DF write", fourth[n], deltas_seen[fourth[n]]));
      expect_on_resonance("modes", fourth[n], 128);
    end

    // a shorter LATENCY delays the first step of the new schedule by the difference
    ring_write(0, 1, 20);
    ring_write(0, 2, 7);
    ring_expect(0, 1, 20);
    ring_expect(0, 2, 7);
    set_n(18);
    foreach (fifth[n]) step_tone_at(period_start(1), fifth[n], (n % 2) ? 450 : -450);
    wait_until(period_start(3) + 1000);
    foreach (fifth[n]) begin
      check("modes", deltas_seen[fifth[n]] == 1, $sformatf("tone %0d got %0d deltas after a shorter LATENCY", fifth[n], deltas_seen[fifth[n]]));
      expect_on_resonance("modes", fifth[n], 128);
    end

    // LATENCY 0 starts the samples' schedule with its first step
    ring_write(0, 1, 0);
    set_n(8);
    foreach (fifth[n]) step_tone_at(period_start(1), fifth[n], (n % 2) ? -450 : 450);
    wait_until(period_start(4) + 1000);
    foreach (fifth[n]) begin
      check("modes", deltas_seen[fifth[n]] == 2, $sformatf("tone %0d got %0d deltas at LATENCY 0", fifth[n], deltas_seen[fifth[n]]));
      expect_on_resonance("modes", fifth[n], 128);
    end
  endtask

  task automatic run_tracking();
    int single [$];
    int drifting [$];
    int weak_tones [$];
    int strong_tones [$];
    int empty [8];
    longint worst;
    // lane 0 of partitions 1 and 3 starts one frame late, so that lane 1 sets their slot phase
    lane_quiet = 8'b0100_0100;
    fork
      begin
        wait_until(40 + SYNC_AFTER_RELEASE + 64);
        lane_quiet = '0;
      end
    join_none
    power_on();
    set_n(8);
    single.push_back(tone_address(0, 90));
    single.push_back(tone_address(1, 90));
    single.push_back(tone_address(2, 91));
    single.push_back(tone_address(3, 91));
    single.push_back(tone_address(6, 17));
    single.push_back(tone_address(7, 17));
    drifting.push_back(tone_address(0, 140));
    drifting.push_back(tone_address(3, 141));
    drifting.push_back(tone_address(4, 142));
    drifting.push_back(tone_address(7, 143));
    weak_tones.push_back(tone_address(0, 200));
    weak_tones.push_back(tone_address(3, 200));
    weak_tones.push_back(tone_address(4, 200));
    weak_tones.push_back(tone_address(7, 200));
    strong_tones.push_back(tone_address(0, 201));
    strong_tones.push_back(tone_address(3, 201));
    strong_tones.push_back(tone_address(4, 201));
    strong_tones.push_back(tone_address(7, 201));
    for (int lane = 0; lane < 8; lane++) empty[lane] = tone_address(lane, 13);

    foreach (single[n]) step_tone_at(period_start(1), single[n], (n % 2) ? -520 : 520);
    foreach (weak_tones[n]) step_tone_at(period_start(1), weak_tones[n], 520);
    foreach (strong_tones[n]) step_tone_at(period_start(1), strong_tones[n], 520);
    foreach (empty[n]) step_tone_at(period_start(1), empty[n], 520);
    drift_start = period_start(1);
    foreach (drifting[n]) drift_rate[drifting[n]] = (n % 2) ? -70 : 70;

    worst = 0;
    for (int j = 2; j < 10; j++) begin
      wait_until(period_start(j));
      foreach (drifting[n]) begin
        longint off;
        off = offset(drifting[n], edges + 1);
        if (off < 0) off = -off;
        if (off > worst) worst = off;
      end
    end
    $display("NOTE tracking: worst drift error %0d", worst);
    check("tracking", worst <= 256 + 4 * 140, $sformatf("drift followed with error %0d", worst));
    foreach (drifting[n]) check("tracking", deltas_seen[drifting[n]] >= 2, $sformatf("drifting tone %0d got %0d deltas", drifting[n], deltas_seen[drifting[n]]));
    foreach (single[n]) begin
      check("tracking", deltas_seen[single[n]] == 1, $sformatf("tone %0d got %0d deltas for one step", single[n], deltas_seen[single[n]]));
      expect_on_resonance("tracking", single[n], 128);
      check("tracking", stream_seen[single[n]] >= -8 && stream_seen[single[n]] <= 8, $sformatf("tone %0d streams %0d after its retune", single[n], stream_seen[single[n]]));
    end
    foreach (weak_tones[n]) begin
      check("tracking", deltas_seen[weak_tones[n]] == 1, $sformatf("weak_tones tone %0d got %0d deltas", weak_tones[n], deltas_seen[weak_tones[n]]));
      expect_on_resonance("tracking", weak_tones[n], 128);
      check("tracking", deltas_seen[strong_tones[n]] == 1, $sformatf("strong_tones tone %0d got %0d deltas", strong_tones[n], deltas_seen[strong_tones[n]]));
      expect_on_resonance("tracking", strong_tones[n], 128);
    end
    foreach (empty[n]) check("tracking", deltas_seen[empty[n]] == 0, $sformatf("empty tone %0d got %0d deltas", empty[n], deltas_seen[empty[n]]));

    // frame syncs out of step where the lanes expect tone 2 and tone 131, then a valid and sync a cycle off the
    // slots on one lane of each partition, which that lane ignores. Tones stepped in the next whole period are
    // tracked from the new count on every lane, the tones of the eight ignored slots among them.
    move_sync(2);
    move_sync(131);
    begin
      int after [$];
      int deltas_before [TONES];
      longint boundary;
      boundary = m.next_period_start(edges + 1200);
      off_cadence(1, boundary);
      off_cadence(3, boundary);
      off_cadence(4, boundary);
      off_cadence(6, boundary);
      for (int lane = 0; lane < 8; lane++) begin
        after.push_back(tone_address(lane, 0));
        after.push_back(tone_address(lane, 7));
        after.push_back(tone_address(lane, 50 + 20 * lane));
      end
      foreach (after[n]) deltas_before[after[n]] = deltas_seen[after[n]];
      foreach (after[n]) step_tone_at(boundary, after[n], (n % 2) ? 400 : -400);
      wait_until(boundary + 3 * period_cycles());
      foreach (after[n]) begin
        check("tracking", deltas_seen[after[n]] == deltas_before[after[n]] + 1,
              $sformatf("tone %0d got %0d deltas for one step after a sync out of step", after[n], deltas_seen[after[n]] - deltas_before[after[n]]));
        expect_on_resonance("tracking", after[n], 128);
      end
    end
    cadence_after_reset();
  endtask

  // the channelizer restarts its frame where the lanes expect the given tone; the model skips the eight slots
  // that the lanes ignore
  task automatic move_sync(int expected_tone);
    longint at;
    at = origin + 2 * expected_tone;
    while (at < edges + 100) at += 512;
    sync_origin = at;
    sync_moves_at = at;
    ignored_from = at;
    ignored_until = at + 16;
    wait_until(at + period_cycles());
  endtask

  task automatic run_commonmode();
    int missing;
    // noise on every tone, so that a tone that never leaves WAIT streams zeros where the model streams noise
    for (int a = 0; a < TONES; a++) if (noise_amp[a] == 0) noise_amp[a] = 2;
    power_on();
    set_n(8);
    for (int a = 0; a < TONES; a++) step_tone_at(period_start(1), a, 480);
    wait_until(period_start(4));
    $display("NOTE commonmode: %0d deltas, longest wait %0d cycles", deltas_total, m.max_wait);
    check("commonmode", m.max_wait <= 4 * 512, $sformatf("a delta waited %0d cycles", m.max_wait));
    missing = 0;
    for (int a = 0; a < TONES; a++) begin
      if (a % 256 == 100) continue;
      if (a % 256 == 13) begin
        check("commonmode", deltas_seen[a] == 0, $sformatf("empty tone %0d got a delta", a));
      end else begin
        if (deltas_seen[a] != 1) missing++;
        if (deltas_seen[a] != 1 && missing < 10) check("commonmode", 0, $sformatf("tone %0d got %0d deltas", a, deltas_seen[a]));
      end
    end
    check("commonmode", missing == 0, $sformatf("%0d tones without exactly one delta", missing));

    // a second shift after every delta has been accepted, so that every tone's sent record is needed,
    // with a random retune_ready that moves each tone's handshake to another cycle
    for (int a = 0; a < TONES; a++) step_tone_at(period_start(5), a, -480);
    wait_until(period_start(6) - 256);
    retune_mode = 2;
    retune_percent = 50;
    wait_until(period_start(9));
    retune_mode = 0;
    wait_until(period_start(10));
    missing = 0;
    for (int a = 0; a < TONES; a++) begin
      if (a % 256 == 100 || a % 256 == 13) continue;
      if (deltas_seen[a] != 2) missing++;
      if (deltas_seen[a] != 2 && missing < 10) check("commonmode", 0, $sformatf("tone %0d got %0d deltas for two shifts", a, deltas_seen[a]));
      expect_on_resonance("commonmode", a, 128);
    end
    check("commonmode", missing == 0, $sformatf("%0d tones without a second delta", missing));
  endtask

  task automatic run_fullscale();
    power_on();
    full_scale = 1;
    for (int a = 0; a < TONES; a++) begin
      amp_q[a] = (a % 2) ? 28000 : -28000;
      grad_q[a] = (a % 2) ? -6 : 6;
    end
    set_n(64);
    for (int a = 0; a < TONES; a += 3) step_tone_at(period_start(1), a, 300);
    wait_until(period_start(2) + 2048);
    check("fullscale", m.projections > 0, "no period was projected");
  endtask

  task automatic run_review();
    int weak_tones [$];
    int clamped [$];
    int returned [$];
    power_on();
    set_n(8);
    weak_tones.push_back(tone_address(2, 200));
    weak_tones.push_back(tone_address(3, 200));
    clamped.push_back(tone_address(4, 70));
    clamped.push_back(tone_address(5, 71));
    clamped.push_back(tone_address(4, 72));
    clamped.push_back(tone_address(5, 73));
    returned.push_back(tone_address(0, 5));
    returned.push_back(tone_address(1, 6));
    returned.push_back(tone_address(6, 250));
    returned.push_back(tone_address(7, 251));
    for (int node = 1; node <= 4; node++) ring_write(node, 0, 100);
    ring_write(3, 1, 60);

    foreach (weak_tones[n]) step_tone_at(period_start(1), weak_tones[n], 400);
    foreach (clamped[n]) step_tone_at(period_start(1), clamped[n], 170);
    foreach (returned[n]) step_tone_at(period_start(1), returned[n], (n % 2) ? 300 : -300);
    wait_until(period_start(1) + 1000);
    ring_write(2, 3, 2000);
    wait_until(period_start(7) + 1000);

    foreach (weak_tones[n]) begin
      check("review", deltas_seen[weak_tones[n]] == 1, $sformatf("tone %0d with K gone to zero got %0d deltas", weak_tones[n], deltas_seen[weak_tones[n]]));
      check("scenario", m.k_mantissa(weak_tones[n]) == 0, $sformatf("tone %0d still has K in the model", weak_tones[n]));
    end
    foreach (clamped[n]) begin
      check("review", deltas_seen[clamped[n]] == 2, $sformatf("clamped tone %0d got %0d deltas", clamped[n], deltas_seen[clamped[n]]));
      expect_on_resonance("review", clamped[n], 100);
    end
    foreach (returned[n]) begin
      check("review", deltas_seen[returned[n]] == 1, $sformatf("tone %0d got %0d deltas", returned[n], deltas_seen[returned[n]]));
      check("review", stream_seen[returned[n]] >= -8 && stream_seen[returned[n]] <= 8, $sformatf("tone %0d streams %0d after its retune", returned[n], stream_seen[returned[n]]));
      expect_on_resonance("review", returned[n], 100);
    end
    clamp_writes();
  endtask

  // CLAMP written while deltas of +300 are outstanding: ACC takes the whole return step, and the accepted period
  // streams the shift plus the new clamp of the old ACC, -180. Then CLAMP writes timed around the issues of tones
  // that end their periods one after another, each of whose deltas is clamped by the value of its issue cycle.
  task automatic clamp_writes();
    int held [$];
    int around [$];
    held.push_back(tone_address(6, 30));
    held.push_back(tone_address(7, 31));
    foreach (held[n]) step_tone_at(period_start(8), held[n], 300);
    wait_until(period_start(9) - 1024);
    retune_mode = 1;
    wait_until(period_start(9) + 600);
    ring_write(4, 1, 120);
    wait_until(period_start(9) + 1600);
    retune_mode = 0;
    wait_until(period_start(11) + 1024);
    foreach (held[n]) begin
      check("review", deltas_seen[held[n]] == 1, $sformatf("tone %0d got %0d deltas across a CLAMP write", held[n], deltas_seen[held[n]]));
      check("review", largest_delta[held[n]] > 280, $sformatf("tone %0d was sent %0d", held[n], largest_delta[held[n]]));
      check("review", stream_seen[held[n]] >= -188 && stream_seen[held[n]] <= -172,
            $sformatf("tone %0d streams %0d at its accepted period, not the shift plus 120", held[n], stream_seen[held[n]]));
    end
    wait_until(period_start(12));
    foreach (held[n]) expect_on_resonance("review", held[n], 100);
    ring_write(4, 1, 16'h7fff);

    // around the issues: in two periods, four tones each, with the write stepped from 6 cycles before the issue
    // to 8 after
    for (int k = 0; k < 8; k++) begin
      around.push_back(tone_address(k % 2, 10 + 60 * (k % 4) + 22 * (k / 4)));
      step_tone_at(period_start(13 + k / 4), around[k], 400);
    end
    for (int k = 0; k < 8; k++) begin
      longint issue;
      longint frame;
      frame = period_start(14 + k / 4) - 512;
      issue = frame + ((2 * (10 + 60 * (k % 4) + 22 * (k / 4)) - (frame - origin)) % 512 + 512) % 512 + 12;
      wait_until(frame - 256);
      do @(negedge ring_clk); while (edges + 1 + RING_LANDING < issue - 6 + 4 * (k % 4) + 2 * (k / 4));
      ring_write(1, 1, (k % 2) ? 16'h7fff : 200, 0, 1);
    end
    ring_write(1, 1, 16'h7fff);
    wait_until(period_start(20));
    foreach (around[n]) expect_on_resonance("review", around[n], 100);
    clamp_cancelled();
  endtask

  // CLAMP lowered below and raised above an outstanding delta, then a DF write that cancels it. The cancellation
  // takes clampd(A) with the new CLAMP off ACC. Lowered from 0x7FFF to 120 under a delta of about 300, ACC keeps
  // the difference and issues it again in deltas of at most 120. Raised from 200 to 0x7FFF under a delta of 200
  // from an ACC near 400, ACC keeps nothing and the tone stays short of what it was not sent.
  task automatic clamp_cancelled();
    int lowered [$];
    int raised [$];
    lowered.push_back(tone_address(6, 100));
    lowered.push_back(tone_address(7, 101));
    raised.push_back(tone_address(4, 100));
    raised.push_back(tone_address(5, 101));
    ring_write(3, 1, 200);
    foreach (lowered[n]) begin
      noise_amp[lowered[n]] = 0;
      noise_amp[raised[n]] = 0;
      step_tone_at(period_start(21), lowered[n], 300);
      step_tone_at(period_start(21), raised[n], 400);
    end
    wait_until(period_start(22) - 1024);
    retune_mode = 1;
    wait_until(period_start(22) + 600);
    ring_write(4, 1, 120);
    ring_write(3, 1, 16'h7fff);
    foreach (lowered[n]) begin
      df_write(lowered[n], 16'h0100);
      df_write(raised[n], 16'h0100);
    end
    wait_until(period_start(23) + 1024);
    retune_mode = 0;
    wait_until(period_start(28));
    foreach (lowered[n]) begin
      check("review", deltas_seen[lowered[n]] >= 2 && retune_last[lowered[n]] > 0 && retune_last[lowered[n]] <= 120,
            $sformatf("tone %0d got %0d deltas, the last %0d, after a cancellation under a lowered CLAMP", lowered[n], deltas_seen[lowered[n]], retune_last[lowered[n]]));
      check("review", offset(lowered[n], edges + 1) >= 60,
            $sformatf("tone %0d is %0d off resonance, not past it by the difference issued again", lowered[n], offset(lowered[n], edges + 1)));
      check("review", deltas_seen[raised[n]] == 1 && retune_last[raised[n]] == 200,
            $sformatf("tone %0d got %0d deltas, the last %0d, after a cancellation under a raised CLAMP", raised[n], deltas_seen[raised[n]], retune_last[raised[n]]));
      check("review", offset(raised[n], edges + 1) <= -100,
            $sformatf("tone %0d is %0d off resonance, not short of what it was not sent", raised[n], offset(raised[n], edges + 1)));
    end
  endtask

  task automatic run_epoch();
    int late [8];
    longint release_at;
    power_on();
    ring_write(0, 1, 1536);
    set_n(8);
    for (int lane = 0; lane < 8; lane++) late[lane] = tone_address(lane, 20 + 29 * lane);
    foreach (late[n]) step_tone_at(period_start(1), late[n], (n % 2) ? 450 : -450);
    wait_until(period_start(2) - 1100);
    retune_mode = 1;
    release_at = period_start(2) - 12;
    wait_until(release_at);
    retune_mode = 0;
    wait_until(period_start(5) + 1000);
    foreach (late[n]) begin
      check("epoch", deltas_seen[late[n]] == 1, $sformatf("tone %0d got %0d deltas", late[n], deltas_seen[late[n]]));
      expect_on_resonance("epoch", late[n], 128);
    end
    record_edge();
  endtask

  // the record edge: each delta is held at the port and taken at the edge that captures its tone's sample, which
  // is recorded one frame later, or at the edge before, which is recorded in that slot. The slot is chosen so that
  // the two records give different acceptance epochs, and tones are taken in the order that the arbiter offers them.
  task automatic record_edge();
    int edge_tones [8];
    bit in_slot [8];
    int taken;
    for (int n = 0; n < 8; n++) begin
      edge_tones[n] = tone_address(2 * (n % 4) + n / 4, (n < 4) ? 40 + 40 * n : 218 + 8 * (n - 4));
      in_slot[n] = (n % 2) == (n / 4);
    end
    foreach (edge_tones[n]) begin
      noise_amp[edge_tones[n]] = 3;
      step_tone_at(period_start(6), edge_tones[n], (n % 2) ? 450 : -450);
    end
    wait_until(period_start(7) - 1024);
    retune_mode = 1;
    taken = 0;
    while (taken < 8 && edges < period_start(12)) begin
      int address;
      int index;
      longint slot;
      @(negedge clk);
      if (retune_valid !== 1'b1) continue;
      address = int'(retune_data[39:29]);
      index = -1;
      foreach (edge_tones[n]) if (edge_tones[n] == address) index = n;
      if (index < 0) continue;
      slot = origin + 2 * (address % 256);
      while (slot < edges + 4 || m.stamp(slot) == m.stamp(slot + 512)) slot += 512;
      release_edge = in_slot[index] ? slot - 1 : slot;
      retune_mode = 3;
      wait_until(release_edge + 2);
      retune_mode = 1;
      taken++;
    end
    retune_mode = 0;
    check("epoch", taken == 8, $sformatf("%0d of 8 deltas taken at the record edge", taken));
    wait_until(period_start(14));
    foreach (edge_tones[n]) begin
      check("epoch", deltas_seen[edge_tones[n]] == 1, $sformatf("record edge: tone %0d got %0d deltas", edge_tones[n], deltas_seen[edge_tones[n]]));
      expect_on_resonance("epoch", edge_tones[n], 128);
    end
  endtask

  // arithmetic over its whole range: K from every leading bit of DF, gradients and mean steps from
  // one LSB to full scale, with the saturations of the mean change, the shift, ACC and the stream
  task automatic run_ranges();
    int chosen [$];
    int saturated;
    power_on();

    // partition 0 issues 40,000 under its CLAMP of 0xFFFF, above the largest 15-bit clamp, and takes it back at the
    // accepted period
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 2; k++) begin
        int address;
        address = tone_address(lane, 120 + k);
        grad_i[address] = 1;
        grad_q[address] = 0;
        amp_i[address] = k ? -24000 : 24000;
        amp_q[address] = 0;
        noise_amp[address] = 0;
      end

    // DF 0x0101 and a gradient of (30, 11) DF give a norm whose mantissa equals DF's, an odd 257, so KM is exactly
    // 256. AVG_SHIFT is 0 in partition 0, so the average is the new gradient at once.
    for (int lane = 0; lane < 2; lane++) begin
      int address;
      address = tone_address(lane, 130);
      grad_i[address] = 30;
      grad_q[address] = 11;
      amp_i[address] = 0;
      amp_q[address] = 0;
      noise_amp[address] = 0;
      env_df[address] = 16'h0101;
    end

    // a DF far above the synthesizer's step gives a K that saturates every shift, so two periods of a falling or
    // rising resonance with the queues full drive ACC past its limit
    for (int lane = 6; lane < 8; lane++)
      for (int k = 0; k < 2; k++) begin
        int address;
        address = tone_address(lane, 140 + k);
        grad_i[address] = 1;
        grad_q[address] = 0;
        amp_i[address] = k ? 15000 : -15000;
        amp_q[address] = 0;
        noise_amp[address] = 0;
        env_df[address] = 16;
      end

    ring_write(1, 3, 0);
    ring_write(1, 2, 0);
    ring_write(1, 0, 16'h9000);
    ring_write(1, 1, 16'hffff);
    ring_write(2, 0, 200);
    ring_write(2, 1, 300);
    ring_write(2, 2, 7);
    ring_write(3, 3, 16'h0040);
    ring_write(4, 0, 1);
    ring_write(4, 1, 16'hffff);
    set_n(8);

    for (int lane = 0; lane < 8; lane++)
      for (int tone = 32; tone < 64; tone++) chosen.push_back(tone_address(lane, tone));
    foreach (chosen[n]) begin
      int address;
      int size;
      address = chosen[n];
      size = 1 << (percent() % 4);
      grad_i[address] = (percent() < 50) ? size : -size;
      grad_q[address] = (percent() < 30) ? 0 : ((percent() < 50) ? size : -size);
      env_df[address] = 1 << (percent() % 11);
      amp_i[address] = percent() * 160 - 8000;
      amp_q[address] = percent() * 160 - 8000;
      noise_amp[address] = percent() % 4;
    end

    // one tone of every partition and lane for each leading bit of DF, with a small gradient and a
    // step sized so that the shift shows every bit of K
    for (int part = 0; part < 4; part++)
      for (int b = 0; b < 16; b++) begin
        int address;
        address = part * 512 + (b % 2) * 256 + 32 + b;
        grad_i[address] = 2;
        grad_q[address] = 1;
        env_df[address] = 4;
        noise_amp[address] = 0;
        df_write(address, (1 << b) | (percent() * 331) % (1 << b));
        step_tone_at(period_start(2) + 64, address, 1 << ((b < 12) ? 12 - b : 0));
        step_tone_at(period_start(3) + 64, address, -(1 << ((b < 12) ? 12 - b : 0)));
      end

    // steps of every size, and a swing of the mean across full scale
    for (int j = 2; j < 7; j++)
      foreach (chosen[n]) begin
        int size;
        if (percent() < 40) continue;
        size = 1 << (percent() % 12);
        step_tone_at(period_start(j) + 64, chosen[n], (percent() < 50) ? size : -size);
      end
    for (int lane = 0; lane < 8; lane++) begin
      int address;
      address = tone_address(lane, 60 + lane % 2);
      grad_i[address] = 1;
      grad_q[address] = 1;
      env_df[address] = 1;
      amp_i[address] = 0;
      amp_q[address] = 0;
      f_res[address] = (lane % 2) ? 20000 : -20000;
      step_tone_at(period_start(4), address, (lane % 2) ? -40000 : 40000);
    end

    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 2; k++) begin
        step_tone_at(period_start(2) + 64, tone_address(lane, 120 + k), k ? -20000 : 20000);
        step_tone_at(period_start(3) + 64, tone_address(lane, 120 + k), k ? -20000 : 20000);
      end
    for (int lane = 0; lane < 2; lane++) begin
      df_write(tone_address(lane, 130), 16'h0101);
      step_tone_at(period_start(3) + 64, tone_address(lane, 130), (lane % 2) ? -200 : 200);
    end
    for (int lane = 6; lane < 8; lane++)
      for (int k = 0; k < 2; k++) begin
        df_write(tone_address(lane, 140 + k), 16'hffff);
        step_tone_at(period_start(5) + 64, tone_address(lane, 140 + k), k ? 15000 : -15000);
        step_tone_at(period_start(6) + 64, tone_address(lane, 140 + k), k ? 15000 : -15000);
      end
    $display("NOTE ranges: set up %0d cycles before period 2", period_start(2) - edges);
    wait_until(period_start(3));
    for (int lane = 0; lane < 2; lane++)
      check("ranges", m.k_mantissa(tone_address(lane, 130)) == 256, $sformatf("tone %0d has KM %0d, not 256", tone_address(lane, 130), m.k_mantissa(tone_address(lane, 130))));

    // deltas held back for two periods, so that full queues leave ACC to grow
    wait_until(period_start(5));
    retune_mode = 1;
    wait_until(period_start(7));
    drain(8);

    saturated = 0;
    foreach (chosen[n]) if (stream_seen[chosen[n]] == 32767 || stream_seen[chosen[n]] == -32768) saturated++;
    $display("NOTE ranges: %0d projections, %0d deltas, %0d tones streaming a saturated value", m.projections, deltas_total, saturated);
    check("ranges", m.projections > 0 && deltas_total > 0, "nothing projected or sent");
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 2; k++) begin
        int address;
        address = tone_address(lane, 120 + k);
        check("ranges", deltas_seen[address] >= 1 && magnitude(largest_delta[address]) > 32767,
              $sformatf("tone %0d: %0d deltas, the last %0d", address, deltas_seen[address], largest_delta[address]));
      end
  endtask

  // a valid and sync off the slots on one lane, with the slots beside it blank, in the last frame before the
  // period boundary; the lane is not compared from the slot before it on
  task automatic off_cadence(int lane, longint boundary);
    longint sync_at;
    sync_at = origin + ((boundary - 512 + 256 - origin) / 512) * 512;
    off_cadence_at[lane] = sync_at + 21;
  endtask

  task automatic cadence_steps();
    for (int lane = 0; lane < 8; lane++)
      for (int tone = 3; tone < 256; tone += 23) step_tone_at(period_start(1) + 64, tone_address(lane, tone), (tone % 2) ? 350 : -350);
  endtask

  // after a core reset lane 0 sets the slot phase in every partition, and the other lane of each partition is faulted
  task automatic cadence_after_reset();
    core_reset(4);
    off_cadence_at = '{default: -1};
    foreach (lane_deltas[k]) lane_deltas[k] = 0;
    wait_started();
    cadence_steps();
    off_cadence(0, period_start(2));
    off_cadence(2, period_start(2));
    off_cadence(5, period_start(2));
    off_cadence(7, period_start(2));
    wait_until(period_start(2) + 2048);
    foreach (lane_deltas[k]) if (off_cadence_at[k] < 0) check("cadence", lane_deltas[k] > 0, $sformatf("lane %0d sent no delta after the reset", k));
    $display("NOTE cadence: %0d deltas, %0d period ends in the model", deltas_total, m.period_ends);
  endtask

  // bench start

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    random_state = 32'h2545f491;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
    m = new();
    $readmemh("tests/cases/tones.hex", tone_table);
    for (int a = 0; a < TONES; a++) begin
      amp_i[a] = int'($signed(tone_table[a][79:64]));
      amp_q[a] = int'($signed(tone_table[a][63:48]));
      grad_i[a] = int'($signed(tone_table[a][47:32]));
      grad_q[a] = int'($signed(tone_table[a][31:16]));
      noise_amp[a] = int'(tone_table[a][15:0]);
      f_res[a] = 0;
      f_tone[a] = 0;
      env_df[a] = 16'h0100;
      env_df_next[a] = 16'h0100;
      env_df_at[a] = -1;
      drift_rate[a] = 0;
      deltas_seen[a] = 0;
      stream_seen[a] = 0;
      latency_watch[a] = 0;
    end
    foreach (lane_deltas[k]) lane_deltas[k] = 0;

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "resets": run_resets();
      "modes": run_modes();
      "tracking": run_tracking();
      "commonmode": run_commonmode();
      "fullscale": run_fullscale();
      "review": run_review();
      "epoch": run_epoch();
      "ranges": run_ranges();
      default: check("bench", 0, {"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    #(2.0e6);
    check("bench", 0, "watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = 0;
    if (m.errors > 0) begin
      failures["model"] = m.errors;
    end
    $display("CHECK sequencer: %0d mod steps", mod_steps_seen);
    $display("CHECK retune: %0d deltas, longest wait %0d cycles, %0d tones branched", deltas_total, m.max_wait, m.branches);
    $display("CHECK stream: %0d beats", beats_checked);
    $display("CHECK model: %0d period ends, %0d projections, %0d mismatches", m.period_ends, m.projections, m.errors);
    foreach (passes[group]) begin
      $display("CHECK %s: %0d passed, %0d failed", group, passes[group], failures[group]);
      total += failures[group];
    end
    if (failures.exists("model")) total += failures["model"];
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d)", total);
    $finish;
  endtask

endmodule
