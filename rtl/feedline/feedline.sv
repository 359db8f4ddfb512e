module feedline #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out,

  input  logic [1:0]  iq_valid,
  input  logic [1:0]  iq_sync,
  input  logic [31:0] iq_i,
  input  logic [31:0] iq_q,

  input  logic        seq_active,
  input  logic        seq_half,
  input  logic        seq_first,
  input  logic        seq_last,
  input  logic        seq_blank,
  input  logic        seq_fresh,
  input  logic [2:0]  seq_epoch,
  input  logic [2:0]  seq_scale,
  input  logic [2:0]  seq_rt_epoch,

  output logic        rt_valid,
  output logic [11:0] rt_data,
  input  logic        rt_credit,
  input  logic        rt_sent,

  output logic        fb_valid,
  output logic        fb_lane,
  output logic [7:0]  fb_tone,
  output logic [15:0] fb_shift,

  input  logic        rn_in_valid,
  input  logic [15:0] rn_in_data,
  output logic        rn_out_valid,
  output logic [15:0] rn_out_data
);

  // a zero-size array stops elaboration for an unsupported LANES
  if (LANES < 1 || LANES > 2) begin : g_lanes_unsupported
    logic lanes_must_be_1_or_2 [0];
  end

  typedef struct packed {
    logic        valid;
    logic        sync;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  typedef struct packed {
    logic       active;
    logic       half;
    logic       first;
    logic       last;
    logic       blank;
    logic       fresh;
    logic [2:0] epoch;
    logic [2:0] scale;
    logic [2:0] rt_epoch;
  } flags_t;

  localparam int NORM_LATENCY = feedline_pkg::NORM_LATENCY;

  // the flow stitches the scan chains
  assign scan_out = '0;

  // input registers
  sample_t     port_sample [LANES];
  flags_t      port_flags;
  logic        credit_return;
  logic        sent_return;
  logic        ring_valid;
  logic [15:0] ring_data;

  for (genvar l = 0; l < LANES; l++) begin : g_port_sample
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_sample[l] <= '0;
      end else begin
        port_sample[l].valid <= iq_valid[l];
        port_sample[l].sync <= iq_sync[l];
        port_sample[l].i <= iq_i[16*l +: 16];
        port_sample[l].q <= iq_q[16*l +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_flags <= '0;
      credit_return <= 1'b0;
      sent_return <= 1'b0;
      ring_valid <= 1'b0;
      ring_data <= '0;
    end else begin
      port_flags.active <= seq_active;
      port_flags.half <= seq_half;
      port_flags.first <= seq_first;
      port_flags.last <= seq_last;
      port_flags.blank <= seq_blank;
      port_flags.fresh <= seq_fresh;
      port_flags.epoch <= seq_epoch;
      port_flags.scale <= seq_scale;
      port_flags.rt_epoch <= seq_rt_epoch;
      credit_return <= rt_credit;
      sent_return <= rt_sent;
      ring_valid <= rn_in_valid;
      ring_data <= rn_in_data;
    end
  end

  // lane 1 runs one cycle behind lane 0 so that the lanes never ask the normalizer in the same cycle
  sample_t lane_sample [LANES];
  flags_t  lane_flags [LANES];

  assign lane_sample[0] = port_sample[0];
  assign lane_flags[0] = port_flags;

  if (LANES == 2) begin : g_lane_1_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sample[1] <= '0;
        lane_flags[1] <= '0;
      end else begin
        lane_sample[1] <= port_sample[1];
        lane_flags[1] <= port_flags;
      end
    end
  end

  // lanes
  logic [1:0]       sent;
  logic             sent_late;
  logic [15:0]      cfg_threshold;
  logic [15:0]      cfg_clamp;
  logic [2:0]       cfg_avg_shift;
  logic [15:0]      cfg_k_floor;
  logic [8:0]       norm_km;
  logic [5:0]       norm_ke;

  logic [1:0]       demod_slot;
  logic [1:0]       demod_end;
  logic [1:0][63:0] demod_sums_read;
  logic [63:0]      demod_sums;
  logic [15:0]      demod_mean_i;
  logic [15:0]      demod_mean_q;
  logic [15:0]      demod_d_i;
  logic [15:0]      demod_d_q;
  logic [1:0]       norm_req_valid;
  logic [1:0][15:0] norm_req_db_i;
  logic [1:0][15:0] norm_req_db_q;
  logic [1:0][15:0] norm_req_df;
  logic [1:0]       track_slot_2;
  logic [1:0]       track_end_2;
  logic [1:0]       track_absent;
  logic [1:0][1:0]  track_state;
  logic [1:0][2:0]  track_stamp;
  logic [1:0]       track_cancel;
  logic [1:0]       track_seeded;
  logic [1:0]       track_k_zero;
  logic [1:0]       track_fresh;
  logic [1:0][2:0]  track_epoch;
  logic [1:0][2:0]  track_rt_epoch;
  logic             track_rule_seed;
  logic [12:0]      track_control;
  logic [1:0]       track_slot_11;
  logic [1:0]       track_end_11;
  logic [1:0][25:0] track_acc_10;
  logic [25:0]      track_acc_next;
  logic [1:0]       track_slot_12;
  logic [1:0][25:0] track_acc_12;
  logic [1:0]       track_issue_ok_11;
  logic [1:0]       track_queue_full;
  logic [1:0]       track_issue;
  logic [16:0]      track_push_delta;
  logic [1:0]       track_slot_10;
  logic [1:0]       track_end_10;
  logic [1:0][4:0]  track_control_9;
  logic [1:0][7:0]  track_tone_11;
  logic [1:0][1:0]  track_state_11;
  logic [1:0]       track_cancel_11;
  logic [1:0][2:0]  track_stamp_11;
  logic [1:0]       track_mean_write_11;
  logic             track_grad_update_11;
  logic             track_grad_unseed_11;
  logic [7:0]       track_tone_13;
  logic [1:0]       track_state_13;
  logic             track_cancel_13;
  logic [2:0]       track_stamp_13;
  logic             track_mean_write_13;
  logic [1:0]       rq_valid;
  logic [1:0]       rq_ready;
  logic [1:0][7:0]  rq_tone;
  logic [1:0][25:0] rq_delta;
  logic [1:0]       rq_accepted;
  logic [1:0]       up_valid;
  logic [1:0][7:0]  up_tone;
  logic [15:0]      up_shift;
  logic [1:0]       df_valid;
  logic             df_write;
  logic [7:0]       df_tone;
  logic [15:0]      df_wdata;
  logic [1:0]       df_done;
  logic [1:0][15:0] df_rdata;

  logic [1:0]       phase_slot;
  logic [1:0]       phase_claim;
  logic [1:0]       phase_taken;
  logic [1:0]       slot_sample;
  logic [1:0]       slot_start;
  logic [1:0]       slot_aligned;

  logic [1:0][10:2] proj_valid;
  logic [1:0][15:0] proj_mean_i;
  logic [1:0][15:0] proj_mean_q;
  logic [1:0][15:0] proj_last_mean_i;
  logic [1:0][15:0] proj_last_mean_q;
  logic [1:0][15:0] proj_db_i;
  logic [1:0][15:0] proj_db_q;
  logic [1:0][8:0]  proj_km;
  logic [1:0][5:0]  proj_ke;
  logic [25:0]      proj_result;

  // slot phase of the partition: lane 0 samples when phase_lane_0 is high, lane 1 in the
  // cycle after. The first lane to take a sync sets it, lane 0 if both come in one cycle.
  logic phase_set;
  logic phase_lane_0;

  assign phase_slot[0] = phase_lane_0;
  assign phase_slot[1] = !phase_lane_0;
  assign phase_claim[0] = !phase_set;
  assign phase_claim[1] = !phase_set && !phase_taken[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_set <= 1'b0;
      phase_lane_0 <= 1'b0;
    end else begin
      phase_set <= phase_set || (|phase_taken);
      if (phase_taken[0]) begin
        phase_lane_0 <= 1'b0;
      end else if (phase_taken[1]) begin
        phase_lane_0 <= 1'b1;
      end else begin
        phase_lane_0 <= !phase_lane_0;
      end
    end
  end

  // lane 1 runs a cycle late, so its sent pulse follows one cycle later too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_late <= 1'b0;
    end else begin
      sent_late <= sent[1];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_active
      lane #(
        .NORM_LATENCY (NORM_LATENCY)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (lane_sample[l].valid),
        .in_sync        (lane_sample[l].sync),
        .phase_slot     (phase_slot[l]),
        .phase_claim    (phase_claim[l]),
        .phase_set      (phase_set),
        .phase_taken    (phase_taken[l]),
        .slot_sample    (slot_sample[l]),
        .slot_start     (slot_start[l]),
        .slot_aligned   (slot_aligned[l]),
        .seq_active     (lane_flags[l].active),
        .seq_last       (lane_flags[l].last),
        .seq_fresh      (lane_flags[l].fresh),
        .seq_epoch      (lane_flags[l].epoch),
        .seq_rt_epoch   (lane_flags[l].rt_epoch),
        .sent           ((l == 0) ? sent[0] : sent_late),
        .cfg_avg_shift  (cfg_avg_shift),
        .demod_slot      (demod_slot[l]),
        .demod_end       (demod_end[l]),
        .demod_sums_read (demod_sums_read[l]),
        .demod_sums      (demod_sums),
        .demod_mean_i    (demod_mean_i),
        .demod_mean_q    (demod_mean_q),
        .demod_d_i       (demod_d_i),
        .demod_d_q       (demod_d_q),
        .norm_req_valid (norm_req_valid[l]),
        .norm_req_db_i  (norm_req_db_i[l]),
        .norm_req_db_q  (norm_req_db_q[l]),
        .norm_req_df    (norm_req_df[l]),
        .norm_km        (norm_km),
        .norm_ke        (norm_ke),
        .proj_valid       (proj_valid[l]),
        .proj_mean_i      (proj_mean_i[l]),
        .proj_mean_q      (proj_mean_q[l]),
        .proj_last_mean_i (proj_last_mean_i[l]),
        .proj_last_mean_q (proj_last_mean_q[l]),
        .proj_db_i        (proj_db_i[l]),
        .proj_db_q        (proj_db_q[l]),
        .proj_km          (proj_km[l]),
        .proj_ke          (proj_ke[l]),
        .track_slot_2      (track_slot_2[l]),
        .track_end_2       (track_end_2[l]),
        .track_absent      (track_absent[l]),
        .track_state       (track_state[l]),
        .track_stamp       (track_stamp[l]),
        .track_cancel      (track_cancel[l]),
        .track_seeded      (track_seeded[l]),
        .track_k_zero      (track_k_zero[l]),
        .track_fresh       (track_fresh[l]),
        .track_epoch       (track_epoch[l]),
        .track_rt_epoch    (track_rt_epoch[l]),
        .track_rule_seed   (track_rule_seed),
        .track_control     (track_control),
        .track_slot_11     (track_slot_11[l]),
        .track_end_11      (track_end_11[l]),
        .track_acc_10      (track_acc_10[l]),
        .track_acc_next    (track_acc_next),
        .track_slot_12     (track_slot_12[l]),
        .track_acc_12      (track_acc_12[l]),
        .track_issue_ok_11 (track_issue_ok_11[l]),
        .track_queue_full  (track_queue_full[l]),
        .track_issue       (track_issue[l]),
        .track_push_delta  (track_push_delta),
        .track_slot_10        (track_slot_10[l]),
        .track_end_10         (track_end_10[l]),
        .track_control_9      (track_control_9[l]),
        .track_tone_11        (track_tone_11[l]),
        .track_state_11       (track_state_11[l]),
        .track_cancel_11      (track_cancel_11[l]),
        .track_stamp_11       (track_stamp_11[l]),
        .track_mean_write_11  (track_mean_write_11[l]),
        .track_grad_update_11 (track_grad_update_11),
        .track_grad_unseed_11 (track_grad_unseed_11),
        .track_tone_13        (track_tone_13),
        .track_state_13       (track_state_13),
        .track_cancel_13      (track_cancel_13),
        .track_stamp_13       (track_stamp_13),
        .track_mean_write_13  (track_mean_write_13),
        .rq_valid       (rq_valid[l]),
        .rq_ready       (rq_ready[l]),
        .rq_tone        (rq_tone[l]),
        .rq_delta       (rq_delta[l]),
        .rq_accepted    (rq_accepted[l]),
        .up_valid       (up_valid[l]),
        .up_tone        (up_tone[l]),
        .df_valid       (df_valid[l]),
        .df_write       (df_write),
        .df_tone        (df_tone),
        .df_wdata       (df_wdata),
        .df_done        (df_done[l]),
        .df_rdata       (df_rdata[l])
      );
    end else begin : g_idle
      assign phase_taken[l] = 1'b0;
      assign slot_sample[l] = 1'b0;
      assign slot_start[l] = 1'b0;
      assign slot_aligned[l] = 1'b0;
      assign proj_valid[l] = '0;
      assign proj_mean_i[l] = '0;
      assign proj_mean_q[l] = '0;
      assign proj_last_mean_i[l] = '0;
      assign proj_last_mean_q[l] = '0;
      assign proj_db_i[l] = '0;
      assign proj_db_q[l] = '0;
      assign proj_km[l] = '0;
      assign proj_ke[l] = '0;
      assign demod_slot[l] = 1'b0;
      assign demod_end[l] = 1'b0;
      assign demod_sums_read[l] = '0;
      assign norm_req_valid[l] = 1'b0;
      assign norm_req_db_i[l] = '0;
      assign norm_req_db_q[l] = '0;
      assign norm_req_df[l] = '0;
      assign track_slot_2[l] = 1'b0;
      assign track_end_2[l] = 1'b0;
      assign track_absent[l] = 1'b0;
      assign track_state[l] = '0;
      assign track_stamp[l] = '0;
      assign track_cancel[l] = 1'b0;
      assign track_seeded[l] = 1'b0;
      assign track_k_zero[l] = 1'b0;
      assign track_fresh[l] = 1'b0;
      assign track_epoch[l] = '0;
      assign track_rt_epoch[l] = '0;
      assign track_slot_11[l] = 1'b0;
      assign track_end_11[l] = 1'b0;
      assign track_acc_10[l] = '0;
      assign track_slot_12[l] = 1'b0;
      assign track_acc_12[l] = '0;
      assign track_issue_ok_11[l] = 1'b0;
      assign track_queue_full[l] = 1'b0;
      assign track_slot_10[l] = 1'b0;
      assign track_end_10[l] = 1'b0;
      assign track_control_9[l] = '0;
      assign track_tone_11[l] = '0;
      assign track_state_11[l] = '0;
      assign track_cancel_11[l] = 1'b0;
      assign track_stamp_11[l] = '0;
      assign track_mean_write_11[l] = 1'b0;
      assign rq_valid[l] = 1'b0;
      assign rq_tone[l] = '0;
      assign rq_delta[l] = '0;
      assign rq_accepted[l] = 1'b0;
      assign up_valid[l] = 1'b0;
      assign up_tone[l] = '0;
      assign df_done[l] = 1'b0;
      assign df_rdata[l] = '0;
    end
  end

  // shared demodulator
  logic [1:0]       lane_valid;
  logic [1:0][15:0] lane_i;
  logic [1:0][15:0] lane_q;
  logic [1:0]       lane_active;
  logic [1:0]       lane_half;
  logic [1:0]       lane_first;
  logic [1:0]       lane_blank;
  logic [1:0][2:0]  lane_scale;

  for (genvar l = 0; l < 2; l++) begin : g_demod_inputs
    if (l < LANES) begin : g_active
      assign lane_valid[l] = lane_sample[l].valid;
      assign lane_i[l] = lane_sample[l].i;
      assign lane_q[l] = lane_sample[l].q;
      assign lane_active[l] = lane_flags[l].active;
      assign lane_half[l] = lane_flags[l].half;
      assign lane_first[l] = lane_flags[l].first;
      assign lane_blank[l] = lane_flags[l].blank;
      assign lane_scale[l] = lane_flags[l].scale;
    end else begin : g_idle
      assign lane_valid[l] = 1'b0;
      assign lane_i[l] = '0;
      assign lane_q[l] = '0;
      assign lane_active[l] = 1'b0;
      assign lane_half[l] = 1'b0;
      assign lane_first[l] = 1'b0;
      assign lane_blank[l] = 1'b0;
      assign lane_scale[l] = '0;
    end
  end

  demodulator u_demodulator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_ok    (demod_slot),
    .end_valid  (demod_end),
    .aligned    (slot_aligned),
    .in_valid   (lane_valid),
    .in_i       (lane_i),
    .in_q       (lane_q),
    .seq_active (lane_active),
    .seq_half   (lane_half),
    .seq_first  (lane_first),
    .seq_blank  (lane_blank),
    .seq_scale  (lane_scale),
    .sums_read  (demod_sums_read),
    .sums       (demod_sums),
    .mean_i     (demod_mean_i),
    .mean_q     (demod_mean_q),
    .d_i        (demod_d_i),
    .d_q        (demod_d_q)
  );

  // shared normalizer
  logic        norm_valid;
  logic [15:0] norm_db_i;
  logic [15:0] norm_db_q;
  logic [15:0] norm_df;

  assign norm_valid = |norm_req_valid;
  assign norm_db_i = norm_req_db_i[norm_req_valid[1]];
  assign norm_db_q = norm_req_db_q[norm_req_valid[1]];
  assign norm_df = norm_req_df[norm_req_valid[1]];

  normalizer_one_request: assert property (@(posedge clk) disable iff (!rst_n) !(norm_req_valid[0] && norm_req_valid[1]));

  normalizer #(
    .NORM_LATENCY (NORM_LATENCY)
  ) u_normalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (norm_valid),
    .req_db_i    (norm_db_i),
    .req_db_q    (norm_db_q),
    .req_df      (norm_df),
    .cfg_k_floor (cfg_k_floor),
    .km          (norm_km),
    .ke          (norm_ke)
  );

  // shared projector arithmetic
  projector_datapath u_projector (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid       (proj_valid),
    .mean_i      (proj_mean_i),
    .mean_q      (proj_mean_q),
    .last_mean_i (proj_last_mean_i),
    .last_mean_q (proj_last_mean_q),
    .db_i        (proj_db_i),
    .db_q        (proj_db_q),
    .km          (proj_km),
    .ke          (proj_ke),
    .projection  (proj_result)
  );

  // shared tracker logic
  tracker_datapath u_tracker_datapath (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_threshold (cfg_threshold),
    .cfg_clamp     (cfg_clamp),
    .slot_2        (track_slot_2),
    .end_2         (track_end_2),
    .absent        (track_absent),
    .state         (track_state),
    .stamp         (track_stamp),
    .cancel        (track_cancel),
    .seeded        (track_seeded),
    .k_zero        (track_k_zero),
    .fresh         (track_fresh),
    .epoch         (track_epoch),
    .rt_epoch      (track_rt_epoch),
    .rule_seed     (track_rule_seed),
    .control       (track_control),
    .slot_10        (track_slot_10),
    .end_10         (track_end_10),
    .acc_10         (track_acc_10),
    .control_9      (track_control_9),
    .projection     (proj_result),
    .grad_update_11 (track_grad_update_11),
    .grad_unseed_11 (track_grad_unseed_11),
    .slot_11       (track_slot_11),
    .end_11        (track_end_11),
    .acc_next      (track_acc_next),
    .up_shift      (up_shift),
    .slot_12       (track_slot_12),
    .acc_12        (track_acc_12),
    .issue_ok_11   (track_issue_ok_11),
    .queue_full    (track_queue_full),
    .tone_11       (track_tone_11),
    .state_11      (track_state_11),
    .cancel_11     (track_cancel_11),
    .stamp_11      (track_stamp_11),
    .mean_write_11 (track_mean_write_11),
    .issue         (track_issue),
    .push_delta    (track_push_delta),
    .tone_13       (track_tone_13),
    .state_13      (track_state_13),
    .cancel_13     (track_cancel_13),
    .stamp_13      (track_stamp_13),
    .mean_write_13 (track_mean_write_13)
  );

  // cadence checks
  for (genvar l = 0; l < LANES; l++) begin : g_cadence
    iq_valid_alternates: assert property (@(posedge clk) disable iff (!rst_n)
      iq_valid[l] |=> !iq_valid[l]);
  end

  if (LANES == 2) begin : g_lane_slots
    lane_slots_one_apart: assert property (@(posedge clk) disable iff (!rst_n)
      (&slot_aligned) && $past(&slot_aligned) |-> slot_sample[1] == $past(slot_sample[0]));
    lane_slot_starts_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(slot_start[0] && slot_start[1]));
  end

  // retune requests and shift updates
  link #(
    .LANES (LANES)
  ) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .rq_valid  (rq_valid),
    .rq_ready  (rq_ready),
    .rq_tone   (rq_tone),
    .rq_delta  (rq_delta),
    .rt_valid  (rt_valid),
    .rt_data   (rt_data),
    .rt_credit (credit_return),
    .rt_sent   (sent_return),
    .sent      (sent),
    .up_valid  (up_valid),
    .up_tone   (up_tone),
    .up_shift  (up_shift),
    .fb_valid  (fb_valid),
    .fb_lane   (fb_lane),
    .fb_tone   (fb_tone),
    .fb_shift  (fb_shift)
  );

  // register ring
  ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (ring_valid),
    .in_data       (ring_data),
    .out_valid     (rn_out_valid),
    .out_data      (rn_out_data),
    .rq_accepted   (rq_accepted),
    .df_valid      (df_valid),
    .df_write      (df_write),
    .df_tone       (df_tone),
    .df_wdata      (df_wdata),
    .df_done       (df_done),
    .df_rdata      (df_rdata),
    .cfg_threshold (cfg_threshold),
    .cfg_clamp     (cfg_clamp),
    .cfg_avg_shift (cfg_avg_shift),
    .cfg_k_floor   (cfg_k_floor)
  );

endmodule
