module lane
#(
  parameter int NORM_LATENCY = feedline_pkg::NORM_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_sync,

  input  logic        phase_slot,
  input  logic        phase_claim,
  input  logic        phase_set,
  output logic        phase_taken,
  output logic        slot_sample,
  output logic        slot_start,
  output logic        slot_aligned,

  input  logic        seq_active,
  input  logic        seq_last,
  input  logic        seq_fresh,
  input  logic [2:0]  seq_epoch,

  input  logic        sent,
  input  logic [2:0]  seq_rt_epoch,

  input  logic [2:0]  cfg_avg_shift,

  output logic        demod_slot,
  output logic        demod_end,
  output logic [63:0] demod_sums_read,
  input  logic [63:0] demod_sums,
  input  logic [15:0] demod_mean_i,
  input  logic [15:0] demod_mean_q,
  input  logic [15:0] demod_d_i,
  input  logic [15:0] demod_d_q,

  output logic        norm_req_valid,
  output logic [15:0] norm_req_db_i,
  output logic [15:0] norm_req_db_q,
  output logic [15:0] norm_req_df,
  input  logic [8:0]  norm_km,
  input  logic [5:0]  norm_ke,

  output logic [10:2] proj_valid,
  output logic [15:0] proj_mean_i,
  output logic [15:0] proj_mean_q,
  output logic [15:0] proj_last_mean_i,
  output logic [15:0] proj_last_mean_q,
  output logic [15:0] proj_db_i,
  output logic [15:0] proj_db_q,
  output logic [8:0]  proj_km,
  output logic [5:0]  proj_ke,

  output logic        track_slot_2,
  output logic        track_end_2,
  output logic        track_absent,
  output logic [1:0]  track_state,
  output logic [2:0]  track_stamp,
  output logic        track_cancel,
  output logic        track_seeded,
  output logic        track_k_zero,
  output logic        track_fresh,
  output logic [2:0]  track_epoch,
  output logic [2:0]  track_rt_epoch,
  input  logic        track_rule_seed,
  input  logic [12:0] track_control,

  output logic        track_slot_10,
  output logic        track_end_10,
  output logic [25:0] track_acc_10,
  output logic [4:0]  track_control_9,
  input  logic        track_grad_update_11,
  input  logic        track_grad_unseed_11,

  output logic        track_slot_11,
  output logic        track_end_11,
  input  logic [25:0] track_acc_next,

  output logic        track_slot_12,
  output logic [25:0] track_acc_12,
  output logic        track_issue_ok_11,
  output logic        track_queue_full,
  output logic [7:0]  track_tone_11,
  output logic [1:0]  track_state_11,
  output logic        track_cancel_11,
  output logic [2:0]  track_stamp_11,
  output logic        track_mean_write_11,
  input  logic        track_issue,
  input  logic [16:0] track_push_delta,

  input  logic [7:0]  track_tone_13,
  input  logic [1:0]  track_state_13,
  input  logic        track_cancel_13,
  input  logic [2:0]  track_stamp_13,
  input  logic        track_mean_write_13,

  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [7:0]  rq_tone,
  output logic [25:0] rq_delta,
  output logic        rq_accepted,

  output logic        up_valid,
  output logic [7:0]  up_tone,

  input  logic        df_valid,
  input  logic        df_write,
  input  logic [7:0]  df_tone,
  input  logic [15:0] df_wdata,
  output logic        df_done,
  output logic [15:0] df_rdata
);

  import feedline_pkg::*;

  // reset sweep of all three SRAMs
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // tone count from sync, in the slot cycles that the partition gives the lane
  logic [7:0] slot_tone;
  logic       aligned;
  logic [2:0] resync_hold;
  logic       sync_now;
  logic       sync_taken;
  logic       sample_cycle;
  logic       misaligned;
  logic       slot_ok;
  logic [7:0] tone_now;

  // Until the partition has a slot phase, the first sync sets it. After that a sample off
  // the lane's slots is ignored, with its sync, so that the lanes never take a slot together.
  // The slot bit runs free until the phase is set, so a lane takes a sync then only through
  // its own claim. Otherwise lane 1 could align in the cycle in which lane 0 claims.
  assign sync_now = in_valid && in_sync && !sweeping;
  assign phase_taken = phase_claim && sync_now;
  assign sample_cycle = !sweeping && (phase_slot || phase_taken);
  assign sync_taken = sync_now && sample_cycle && (phase_set || phase_taken);
  assign misaligned = sync_taken && slot_tone != 8'd0;
  assign tone_now = sync_taken ? 8'd0 : slot_tone;

  // a sync out of step drops eight slots, so that writes in flight never meet the new reads
  assign slot_ok = sample_cycle && (aligned ? (!misaligned && resync_hold == 3'd0) : sync_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tone <= '0;
      aligned <= 1'b0;
      resync_hold <= '0;
    end else if (sweeping) begin
      slot_tone <= '0;
      aligned <= 1'b0;
      resync_hold <= '0;
    end else if (sample_cycle) begin
      slot_tone <= tone_now + 8'd1;
      aligned <= aligned || sync_taken;
      if (aligned && misaligned) begin
        resync_hold <= 3'd7;
      end else if (resync_hold != 3'd0) begin
        resync_hold <= resync_hold - 3'd1;
      end
    end
  end

  assign slot_sample = sample_cycle;
  assign slot_start = slot_ok;
  assign slot_aligned = aligned;

  // slot and period-end valid bits, index = cycles after the sample
  logic [13:1] slot_valid;
  logic [12:1] end_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      end_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[12:1], slot_ok};
      end_valid <= {end_valid[11:1], slot_ok && seq_active && seq_last};
    end
  end

  // clock gates of the stages
  logic clk_slot1;
  logic clk_end2;
  logic clk_slot3;
  logic clk_end3;
  logic clk_slot4;
  logic clk_slot5;
  logic clk_end5;
  logic clk_slot6;
  logic clk_slot7;
  logic clk_end7;
  logic clk_slot8;
  logic clk_slot9;
  logic clk_end9;
  logic clk_slot10;
  logic clk_slot11;
  logic clk_end11;
  logic clk_slot12;
  logic clk_end12;

  clock_gate u_gate_slot1 (.clk(clk), .enable(slot_ok), .scan_en(scan_en), .gated_clk(clk_slot1));
  clock_gate u_gate_end2 (.clk(clk), .enable(end_valid[1]), .scan_en(scan_en), .gated_clk(clk_end2));
  clock_gate u_gate_slot3 (.clk(clk), .enable(slot_valid[2]), .scan_en(scan_en), .gated_clk(clk_slot3));
  clock_gate u_gate_end3 (.clk(clk), .enable(end_valid[2]), .scan_en(scan_en), .gated_clk(clk_end3));
  clock_gate u_gate_slot4 (.clk(clk), .enable(slot_valid[3]), .scan_en(scan_en), .gated_clk(clk_slot4));
  clock_gate u_gate_slot5 (.clk(clk), .enable(slot_valid[4]), .scan_en(scan_en), .gated_clk(clk_slot5));
  clock_gate u_gate_end5 (.clk(clk), .enable(end_valid[4]), .scan_en(scan_en), .gated_clk(clk_end5));
  clock_gate u_gate_slot6 (.clk(clk), .enable(slot_valid[5]), .scan_en(scan_en), .gated_clk(clk_slot6));
  clock_gate u_gate_slot7 (.clk(clk), .enable(slot_valid[6]), .scan_en(scan_en), .gated_clk(clk_slot7));
  clock_gate u_gate_end7 (.clk(clk), .enable(end_valid[6]), .scan_en(scan_en), .gated_clk(clk_end7));
  clock_gate u_gate_slot8 (.clk(clk), .enable(slot_valid[7]), .scan_en(scan_en), .gated_clk(clk_slot8));
  clock_gate u_gate_slot9 (.clk(clk), .enable(slot_valid[8]), .scan_en(scan_en), .gated_clk(clk_slot9));
  clock_gate u_gate_end9 (.clk(clk), .enable(end_valid[8]), .scan_en(scan_en), .gated_clk(clk_end9));
  clock_gate u_gate_slot10 (.clk(clk), .enable(slot_valid[9]), .scan_en(scan_en), .gated_clk(clk_slot10));
  clock_gate u_gate_slot11 (.clk(clk), .enable(slot_valid[10]), .scan_en(scan_en), .gated_clk(clk_slot11));
  clock_gate u_gate_end11 (.clk(clk), .enable(end_valid[10]), .scan_en(scan_en), .gated_clk(clk_end11));
  clock_gate u_gate_slot12 (.clk(clk), .enable(slot_valid[11]), .scan_en(scan_en), .gated_clk(clk_slot12));
  clock_gate u_gate_end12 (.clk(clk), .enable(end_valid[11]), .scan_en(scan_en), .gated_clk(clk_end12));

  // SRAM read registers, loaded every cycle; the macro holds its output between reads
  logic [63:0] sums_ram;
  logic [63:0] grad_ram;
  logic [63:0] hist_ram;
  logic [63:0] sums_read;
  logic [63:0] grad_read;
  logic [63:0] hist_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_read <= '0;
      grad_read <= '0;
      hist_read <= '0;
    end else begin
      sums_read <= sums_ram;
      grad_read <= grad_ram;
      hist_read <= hist_ram;
    end
  end

  // cycles 0 and 1: demodulator, shared with the other lane
  logic [63:0]        sums;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;

  assign demod_slot = slot_ok;
  assign demod_end = end_valid[1];
  assign demod_sums_read = sums_read;
  assign sums = demod_sums;
  assign d_i = demod_d_i;
  assign d_q = demod_d_q;

  logic        fresh_1;
  logic [2:0]  epoch_1;
  logic [2:0]  rt_epoch_1;

  always_ff @(posedge clk_slot1 or negedge rst_n) begin
    if (!rst_n) begin
      fresh_1 <= 1'b0;
      epoch_1 <= '0;
      rt_epoch_1 <= '0;
    end else begin
      fresh_1 <= seq_fresh;
      epoch_1 <= seq_epoch;
      rt_epoch_1 <= seq_rt_epoch;
    end
  end

  // the tone count moves only in sample cycles, so it is one ahead of the slot's tone in cycles 1 and 2
  logic [7:0] tone_1;

  assign tone_1 = slot_tone - 8'd1;

  // cycle 1: mean of the period end
  logic signed [15:0] mean_i;
  logic signed [15:0] mean_q;

  always_ff @(posedge clk_end2 or negedge rst_n) begin
    if (!rst_n) begin
      mean_i <= '0;
      mean_q <= '0;
    end else begin
      mean_i <= demod_mean_i;
      mean_q <= demod_mean_q;
    end
  end

  // cycle 2: sent record and the period-end rules, shared with the other lane
  logic absent;
  logic rule_seed;

  assign track_slot_2 = slot_valid[2];
  assign track_end_2 = end_valid[2];
  assign track_absent = absent;
  assign track_state = hist_read[HIST_ST +: 2];
  assign track_stamp = hist_read[HIST_EP +: 3];
  assign track_cancel = hist_read[HIST_CAN];
  assign track_seeded = grad_read[GRAD_SEEDED];
  assign track_k_zero = grad_read[GRAD_KM +: 9] == 9'd0;
  assign track_fresh = fresh_1;
  assign track_epoch = epoch_1;
  assign track_rt_epoch = rt_epoch_1;
  assign rule_seed = track_rule_seed;

  // gradient average, or a new seed
  logic signed [15:0] db_i_old;
  logic signed [15:0] db_q_old;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [15:0] db_i_next;
  logic signed [15:0] db_q_next;

  assign db_i_old = grad_read[GRAD_DB_I +: 16];
  assign db_q_old = grad_read[GRAD_DB_Q +: 16];
  assign step_i = 16'((17'(d_i) - 17'(db_i_old)) >>> cfg_avg_shift);
  assign step_q = 16'((17'(d_q) - 17'(db_q_old)) >>> cfg_avg_shift);
  assign db_i_next = rule_seed ? d_i : db_i_old + step_i;
  assign db_q_next = rule_seed ? d_q : db_q_old + step_q;

  // control carried at slot rate: one register set per odd cycle
  logic [7:0] tone_3;
  logic [7:0] tone_5;
  logic [7:0] tone_7;
  logic [7:0] tone_9;
  logic [7:0] tone_11;
  logic [12:0] control_3;
  logic [12:0] control_5;
  logic [12:0] control_7;
  logic [12:0] control_9;
  logic [7:0]  control_11;

  always_ff @(posedge clk_slot3 or negedge rst_n) begin
    if (!rst_n) begin
      tone_3 <= '0;
      control_3 <= '0;
    end else begin
      tone_3 <= tone_1;
      control_3 <= track_control;
    end
  end

  always_ff @(posedge clk_slot5 or negedge rst_n) begin
    if (!rst_n) begin
      tone_5 <= '0;
      control_5 <= '0;
    end else begin
      tone_5 <= tone_3;
      control_5 <= control_3;
    end
  end

  always_ff @(posedge clk_slot7 or negedge rst_n) begin
    if (!rst_n) begin
      tone_7 <= '0;
      control_7 <= '0;
    end else begin
      tone_7 <= tone_5;
      control_7 <= control_5;
    end
  end

  always_ff @(posedge clk_slot9 or negedge rst_n) begin
    if (!rst_n) begin
      tone_9 <= '0;
      control_9 <= '0;
    end else begin
      tone_9 <= tone_7;
      control_9 <= control_7;
    end
  end

  always_ff @(posedge clk_slot11 or negedge rst_n) begin
    if (!rst_n) begin
      tone_11 <= '0;
      control_11 <= '0;
    end else begin
      tone_11 <= tone_9;
      control_11 <= control_9[9:2];
    end
  end

  logic       grad_update_11;
  logic       grad_unseed_11;
  logic       mean_write_11;
  logic [1:0] state_11;
  logic       cancel_11;
  logic [2:0] stamp_11;
  logic       issue_ok_11;

  assign {mean_write_11, state_11, cancel_11, stamp_11, issue_ok_11} = control_11;

  // the flags read only in cycle 11 are held once for both lanes
  assign track_slot_10 = slot_valid[10];
  assign track_control_9 = {control_9[12:10], control_9[1:0]};
  assign grad_update_11 = track_grad_update_11;
  assign grad_unseed_11 = track_grad_unseed_11;

  // new gradient, carried until K returns from the normalizer
  logic [31:0] db_3;
  logic [31:0] db_5;
  logic [31:0] db_7;
  logic [31:0] db_9;
  logic [31:0] db_11;

  always_ff @(posedge clk_end3 or negedge rst_n) begin
    if (!rst_n) begin
      db_3 <= '0;
    end else begin
      db_3 <= {db_q_next, db_i_next};
    end
  end

  always_ff @(posedge clk_end5 or negedge rst_n) begin
    if (!rst_n) begin
      db_5 <= '0;
    end else begin
      db_5 <= db_3;
    end
  end

  always_ff @(posedge clk_end7 or negedge rst_n) begin
    if (!rst_n) begin
      db_7 <= '0;
    end else begin
      db_7 <= db_5;
    end
  end

  always_ff @(posedge clk_end9 or negedge rst_n) begin
    if (!rst_n) begin
      db_9 <= '0;
    end else begin
      db_9 <= db_7;
    end
  end

  // accumulator and new mean, carried to the write-back
  logic [25:0] acc_4;
  logic [25:0] acc_6;
  logic [25:0] acc_8;
  logic [25:0] acc_10;
  logic [31:0] mean_4;
  logic [31:0] mean_6;
  logic [31:0] mean_8;
  logic [31:0] mean_10;
  logic [31:0] mean_12;

  always_ff @(posedge clk_slot4 or negedge rst_n) begin
    if (!rst_n) begin
      acc_4 <= '0;
      mean_4 <= '0;
    end else begin
      acc_4 <= hist_read[HIST_ACC +: 26];
      mean_4 <= {mean_q, mean_i};
    end
  end

  always_ff @(posedge clk_slot6 or negedge rst_n) begin
    if (!rst_n) begin
      acc_6 <= '0;
      mean_6 <= '0;
    end else begin
      acc_6 <= acc_4;
      mean_6 <= mean_4;
    end
  end

  always_ff @(posedge clk_slot8 or negedge rst_n) begin
    if (!rst_n) begin
      acc_8 <= '0;
      mean_8 <= '0;
    end else begin
      acc_8 <= acc_6;
      mean_8 <= mean_6;
    end
  end

  always_ff @(posedge clk_slot10 or negedge rst_n) begin
    if (!rst_n) begin
      acc_10 <= '0;
      mean_10 <= '0;
    end else begin
      acc_10 <= acc_8;
      mean_10 <= mean_8;
    end
  end

  // cycles 3 to 10: projection, in the partition's shared datapath
  lane_projector u_projector (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (end_valid[10:2]),
    .km         (grad_read[GRAD_KM +: 9]),
    .ke         (grad_read[GRAD_KE +: 6]),
    .km_carried (proj_km),
    .ke_carried (proj_ke)
  );

  assign proj_valid = end_valid[10:2];
  assign proj_mean_i = mean_i;
  assign proj_mean_q = mean_q;
  assign proj_last_mean_i = hist_read[HIST_MI +: 16];
  assign proj_last_mean_q = hist_read[HIST_MQ +: 16];
  assign proj_db_i = db_i_old;
  assign proj_db_q = db_q_old;

  // normalizer request in cycle 3; the outputs are ORed with the other lane's
  logic request;

  assign request = end_valid[3] && control_3[12];
  assign norm_req_valid = request;
  assign norm_req_db_i = request ? db_3[15:0] : '0;
  assign norm_req_db_q = request ? db_3[31:16] : '0;
  assign norm_req_df = request ? grad_read[GRAD_DF +: 16] : '0;

  always_ff @(posedge clk_end11 or negedge rst_n) begin
    if (!rst_n) begin
      db_11 <= '0;
    end else begin
      db_11 <= db_9;
    end
  end

  // cycles 10 and 11: clamp, accumulate and stream, shared with the other lane
  assign track_end_10 = end_valid[10];
  assign track_acc_10 = acc_10;
  assign track_slot_11 = slot_valid[11];
  assign track_end_11 = end_valid[11];

  logic signed [25:0] acc_12;

  always_ff @(posedge clk_slot12 or negedge rst_n) begin
    if (!rst_n) begin
      acc_12 <= '0;
    end else begin
      acc_12 <= track_acc_next;
    end
  end

  always_ff @(posedge clk_end12 or negedge rst_n) begin
    if (!rst_n) begin
      mean_12 <= '0;
    end else begin
      mean_12 <= mean_10;
    end
  end

  assign up_valid = end_valid[12];
  assign up_tone = tone_11;

  // cycle 12: compare and issue, shared with the other lane
  logic issue;
  logic queue_full;

  assign track_slot_12 = slot_valid[12];
  assign track_acc_12 = acc_12;
  assign track_issue_ok_11 = issue_ok_11;
  assign track_queue_full = queue_full;
  assign issue = track_issue;

  lane_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (issue),
    .push_tone  (tone_11),
    .push_delta (track_push_delta),
    .full       (queue_full),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_tone    (rq_tone),
    .rq_delta   (rq_delta),
    .sent       (sent),
    .check_tone (tone_1),
    .absent     (absent)
  );

  // history write fields, held once for both lanes
  logic [7:0] tone_13;
  logic [1:0] state_13;
  logic       cancel_13;
  logic [2:0] stamp_13;
  logic       mean_write_13;

  assign track_tone_11 = tone_11;
  assign track_state_11 = state_11;
  assign track_cancel_11 = cancel_11;
  assign track_stamp_11 = stamp_11;
  assign track_mean_write_11 = mean_write_11;
  assign tone_13 = track_tone_13;
  assign state_13 = track_state_13;
  assign cancel_13 = track_cancel_13;
  assign stamp_13 = track_stamp_13;
  assign mean_write_13 = track_mean_write_13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_accepted <= 1'b0;
    end else begin
      rq_accepted <= issue;
    end
  end

  // delta f writes between the read and the write-back of a period end
  logic [5:0] df_hit;
  logic       df_write_now;
  logic [5:0] df_match;

  assign df_match = {1'b0,
                     slot_valid[9] && tone_9 == df_tone,
                     slot_valid[7] && tone_7 == df_tone,
                     slot_valid[5] && tone_5 == df_tone,
                     slot_valid[3] && tone_3 == df_tone,
                     slot_valid[1] && tone_1 == df_tone};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_hit <= '0;
    end else begin
      for (int stage = 0; stage < 6; stage++) begin
        if (stage == 0 ? slot_ok : slot_valid[2 * stage]) begin
          df_hit[stage] <= stage == 0 ? 1'b0 : df_hit[stage - 1];
        end else if (df_write_now && df_match[stage]) begin
          df_hit[stage] <= 1'b1;
        end
      end
    end
  end

  // gradient SRAM: reads in sample cycles, write-back in cycle 11, ring writes in free write cycles
  logic        grad_writeback;
  logic        grad_read_now;
  logic        df_read_now;
  logic        df_read_1;
  logic        df_read_2;
  logic        df_write_done;
  logic [63:0] grad_wdata;
  logic [63:0] grad_mask;
  logic [7:0]  grad_address;

  assign grad_writeback = end_valid[11] && (grad_update_11 || grad_unseed_11);
  assign grad_read_now = sample_cycle && !grad_writeback;
  assign df_write_now = df_valid && df_write && !sweeping && !sample_cycle && !grad_writeback && !df_done;
  assign df_read_now = df_valid && !df_write && grad_read_now && tone_now == df_tone && !df_read_1 && !df_read_2;

  always_comb begin
    if (sweeping) begin
      grad_address = sweep_address;
      grad_wdata = GRAD_SWEEP;
      grad_mask = '1;
    end else if (grad_writeback) begin
      grad_address = tone_11;
      grad_wdata = {grad_update_11 && !df_hit[5], norm_ke, norm_km, 16'h0000, db_11};
      grad_mask = grad_update_11 ? ~GRAD_DF_MASK | 64'h8000_0000_0000_0000 : 64'h8000_0000_0000_0000;
    end else if (df_write_now) begin
      grad_address = df_tone;
      grad_wdata = {1'b0, 15'h0000, df_wdata, 32'h0000_0000};
      grad_mask = GRAD_DF_MASK;
    end else begin
      grad_address = tone_now;
      grad_wdata = '0;
      grad_mask = '0;
    end
  end

  sram_256x64 u_grad_ram (
    .clk    (clk),
    .enable (sweeping || grad_writeback || df_write_now || grad_read_now),
    .write  (sweeping || grad_writeback || df_write_now),
    .read   (!sweeping && grad_read_now),
    .addr   (grad_address),
    .wdata  (grad_wdata),
    .mask   (grad_mask),
    .rdata  (grad_ram)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_read_1 <= 1'b0;
      df_read_2 <= 1'b0;
      df_write_done <= 1'b0;
    end else begin
      df_read_1 <= df_read_now;
      df_read_2 <= df_read_1;
      df_write_done <= df_write_now;
    end
  end

  assign df_done = df_read_2 || df_write_done;
  assign df_rdata = grad_read[GRAD_DF +: 16];

  // sums SRAM: read one slot ahead, written in cycle 1
  logic       sums_write;
  logic [7:0] sums_address;

  assign sums_write = sweeping || slot_valid[1];
  assign sums_address = sweeping ? sweep_address : (slot_valid[1] ? tone_1 : tone_now + 8'd1);

  sram_256x64 u_sums_ram (
    .clk    (clk),
    .enable (sums_write || sample_cycle),
    .write  (sums_write),
    .read   (!sums_write && sample_cycle),
    .addr   (sums_address),
    .wdata  (sweeping ? SUMS_SWEEP : sums),
    .mask   ('1),
    .rdata  (sums_ram)
  );

  // history SRAM: read in the sample cycle, written in cycle 13
  logic        hist_write;
  logic [7:0]  hist_address;
  logic [63:0] hist_wdata;
  logic [63:0] hist_mask;

  assign hist_write = sweeping || slot_valid[13];
  assign hist_address = sweeping ? sweep_address : (slot_valid[13] ? tone_13 : tone_now);
  assign hist_wdata = sweeping ? HIST_SWEEP : {cancel_13, stamp_13, state_13, acc_12, mean_12};
  assign hist_mask = (sweeping || mean_write_13) ? '1 : 64'hFFFF_FFFF_0000_0000;

  sram_256x64 u_hist_ram (
    .clk    (clk),
    .enable (hist_write || sample_cycle),
    .write  (hist_write),
    .read   (!hist_write && sample_cycle),
    .addr   (hist_address),
    .wdata  (hist_wdata),
    .mask   (hist_mask),
    .rdata  (hist_ram)
  );

  // checks
  logic [13:1] slot_gate;
  logic [12:1] end_gate;

  assign slot_gate = {slot_valid[12:1], slot_ok};
  assign end_gate = {end_valid[11:1], slot_ok && seq_active && seq_last};

  slot_stage_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    (slot_valid & ~$past(slot_gate)) == '0);
  end_stage_behind_open_gate: assert property (@(posedge clk) disable iff (!rst_n)
    (end_valid & ~$past(end_gate)) == '0);
  one_request_a_slot: assert property (@(posedge clk) disable iff (!rst_n)
    norm_req_valid |=> !norm_req_valid);
  slot_tone_held: assert property (@(posedge clk) disable iff (!rst_n)
    slot_valid[2] |-> tone_1 == $past(tone_now, 2) && $stable(slot_tone));
  fixed_latency: assert property (@(posedge clk) NORM_LATENCY == 8);

endmodule
