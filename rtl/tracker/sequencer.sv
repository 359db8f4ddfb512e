module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [6:0]  mod_n,
  input  logic [11:0] latency,
  input  logic [11:0] blank,
  input  logic        mod_n_written,
  output logic        core_ready,

  output logic        mod_valid,
  output logic        mod_half,

  output logic        seq_active,
  output logic        seq_half,
  output logic        seq_first,
  output logic        seq_last,
  output logic        seq_blank,
  output logic        seq_fresh,
  output logic [2:0]  seq_epoch,
  output logic [2:0]  seq_scale,
  output logic [2:0]  seq_rt_epoch
);

  // the lanes sweep for 256 cycles and then need up to a frame to see a sync,
  // so the first boundary must come after both
  localparam int SWEEP_WAIT = 800;

  // sweep wait
  logic [9:0] wait_count;
  logic       wait_done;

  assign wait_done = (wait_count == 10'(SWEEP_WAIT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      wait_count <= wait_count + 10'd1;
      core_ready <= wait_done;
    end
  end

  // schedule on the synthesizer side
  logic        step_running;
  logic        step_waiting;
  logic [13:0] step_position;
  logic        step_half;
  logic [6:0]  schedule_n;
  logic [11:0] schedule_latency;
  logic [11:0] schedule_blank;
  logic [11:0] delay_count;
  logic [2:0]  next_epoch;
  logic        restart_pending;

  logic        half_end;
  logic        period_end;
  logic        restart;
  logic        first_step;
  logic        delayed_step;
  logic [11:0] restart_delay;
  logic [6:0]  new_n;
  logic [11:0] new_latency;
  logic [11:0] new_blank;

  assign half_end = step_running
                  && (step_position[13:8] == 6'(schedule_n - 7'd1))
                  && (step_position[7:0] == 8'hff);
  assign period_end = half_end && step_half;
  assign restart = period_end && restart_pending;
  assign restart_delay = (schedule_latency > latency) ? schedule_latency - latency : 12'd0;
  assign delayed_step = step_waiting && (delay_count == 12'd0);

  // a new schedule starts after the sweep, or at a restart unless its first step is delayed
  assign first_step = (wait_done && !core_ready)
                    || (restart && restart_delay == 12'd0)
                    || delayed_step;

  assign new_n = delayed_step ? schedule_n : mod_n;
  assign new_latency = delayed_step ? schedule_latency : latency;
  assign new_blank = delayed_step ? schedule_blank : blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_running <= 1'b0;
      step_waiting <= 1'b0;
      step_position <= '0;
      step_half <= 1'b0;
      schedule_n <= 7'd16;
      schedule_latency <= 12'd64;
      schedule_blank <= 12'd4;
      delay_count <= '0;
      next_epoch <= '0;
      mod_valid <= 1'b0;
      mod_half <= 1'b0;
    end else begin
      mod_valid <= 1'b0;

      if (first_step) begin
        step_running <= 1'b1;
        step_waiting <= 1'b0;
        step_position <= '0;
        step_half <= 1'b0;
        schedule_n <= new_n;
        schedule_latency <= new_latency;
        schedule_blank <= new_blank;
        next_epoch <= next_epoch + 3'd1;
        mod_valid <= 1'b1;
        mod_half <= 1'b0;
      end else if (restart) begin
        step_running <= 1'b0;
        step_waiting <= 1'b1;
        schedule_n <= mod_n;
        schedule_latency <= latency;
        schedule_blank <= blank;
        delay_count <= restart_delay - 12'd1;
      end else if (step_waiting) begin
        delay_count <= delay_count - 12'd1;
      end else if (half_end) begin
        step_position <= '0;
        step_half <= !step_half;
        mod_valid <= 1'b1;
        mod_half <= !step_half;
        if (step_half) begin
          next_epoch <= next_epoch + 3'd1;
        end
      end else if (step_running) begin
        step_position <= step_position + 14'd1;
      end
    end
  end

  // restart request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= mod_n_written || (restart_pending && !restart && core_ready);
    end
  end

  // acceptance epoch
  // next_epoch moves on when mod_valid is set, one edge before the synthesizer samples the step, and
  // the partition captures this flop one edge later. The flag captured at edge c is then the epoch of
  // the first period whose first step is sampled at or after c.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_rt_epoch <= '0;
    end else begin
      seq_rt_epoch <= next_epoch;
    end
  end

  // latency delay of a schedule start
  logic        start_armed;
  logic [11:0] start_count;
  logic [2:0]  start_epoch;
  logic [6:0]  start_n;
  logic [11:0] start_blank;
  logic        start_now;

  assign start_now = (first_step && new_latency == 12'd0) || (start_armed && start_count == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_count <= '0;
      start_epoch <= '0;
      start_n <= 7'd16;
      start_blank <= 12'd4;
    end else if (first_step) begin
      start_armed <= (new_latency != 12'd0);
      start_count <= new_latency - 12'd1;
      start_epoch <= next_epoch;
      start_n <= new_n;
      start_blank <= new_blank;
    end else if (start_armed) begin
      start_armed <= (start_count != 12'd0);
      start_count <= start_count - 12'd1;
    end
  end

  // latency delay of the old schedule's end at a restart
  logic        stop_armed;
  logic [11:0] stop_count;
  logic        stop_now;

  assign stop_now = (restart && schedule_latency == 12'd0) || (stop_armed && stop_count == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_armed <= 1'b0;
      stop_count <= '0;
    end else if (restart) begin
      stop_armed <= (schedule_latency != 12'd0);
      stop_count <= schedule_latency - 12'd1;
    end else if (stop_armed) begin
      stop_armed <= (stop_count != 12'd0);
      stop_count <= stop_count - 12'd1;
    end
  end

  // schedule at the partition input
  logic [13:0] sample_position;
  logic [6:0]  sample_n;
  logic [11:0] sample_blank;
  logic        sample_half_end;

  logic        next_active;
  logic        next_half;
  logic        next_fresh;
  logic [2:0]  next_sample_epoch;
  logic [13:0] next_position;
  logic [6:0]  next_n;
  logic [11:0] next_blank;

  assign sample_half_end = (sample_position[13:8] == 6'(sample_n - 7'd1))
                         && (sample_position[7:0] == 8'hff);

  always_comb begin
    next_active = seq_active;
    next_half = seq_half;
    next_fresh = seq_fresh;
    next_sample_epoch = seq_epoch;
    next_position = sample_position;
    next_n = sample_n;
    next_blank = sample_blank;

    if (start_now) begin
      next_active = 1'b1;
      next_half = 1'b0;
      next_fresh = 1'b1;
      next_sample_epoch = first_step ? next_epoch : start_epoch;
      next_position = '0;
      next_n = first_step ? new_n : start_n;
      next_blank = first_step ? new_blank : start_blank;
    end else if (stop_now) begin
      next_active = 1'b0;
      next_fresh = 1'b0;
    end else if (seq_active && sample_half_end) begin
      next_position = '0;
      next_half = !seq_half;
      if (seq_half) begin
        next_fresh = 1'b0;
        next_sample_epoch = seq_epoch + 3'd1;
      end
    end else if (seq_active) begin
      next_position = sample_position + 14'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_half <= 1'b0;
      seq_fresh <= 1'b0;
      seq_epoch <= '0;
      sample_position <= '0;
      sample_n <= 7'd16;
      sample_blank <= 12'd4;
      seq_first <= 1'b0;
      seq_last <= 1'b0;
      seq_blank <= 1'b0;
      seq_scale <= 3'd3;
    end else begin
      seq_active <= next_active;
      seq_half <= next_half;
      seq_fresh <= next_fresh;
      seq_epoch <= next_sample_epoch;
      sample_position <= next_position;
      sample_n <= next_n;
      sample_blank <= next_blank;
      seq_first <= next_active && !next_half && (next_position[13:9] == 5'd0);
      seq_last <= next_active && next_half && ({1'b0, next_position[13:8]} >= next_n - 7'd2);
      seq_blank <= next_active && ({2'b00, next_blank} > next_position);
      seq_scale <= (next_n > 7'd32) ? 3'd5
                 : (next_n > 7'd16) ? 3'd4
                 : (next_n > 7'd8)  ? 3'd3
                 : 3'd2;
    end
  end

  // a restart's new schedule never starts its samples before the old period has ended
  assert property (@(posedge clk) disable iff (!rst_n) start_now |-> !stop_armed || stop_count == 12'd0);
  assert property (@(posedge clk) disable iff (!rst_n) first_step |-> !start_armed);

endmodule
