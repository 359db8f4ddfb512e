module tracker_datapath (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            cfg_threshold,
  input  logic [15:0]            cfg_clamp,

  input  logic [1:0]             slot_2,
  input  logic [1:0]             end_2,
  input  logic [1:0]             absent,
  input  logic [1:0][1:0]        state,
  input  logic [1:0][2:0]        stamp,
  input  logic [1:0]             cancel,
  input  logic [1:0]             seeded,
  input  logic [1:0]             k_zero,
  input  logic [1:0]             fresh,
  input  logic [1:0][2:0]        epoch,
  input  logic [1:0][2:0]        rt_epoch,
  output logic                   rule_seed,
  output logic [12:0]            control,

  input  logic [1:0]             slot_10,
  input  logic [1:0]             end_10,
  input  logic [1:0][25:0]       acc_10,
  input  logic [1:0][4:0]        control_9,
  input  logic signed [25:0]     projection,
  output logic                   grad_update_11,
  output logic                   grad_unseed_11,

  input  logic [1:0]             slot_11,
  input  logic [1:0]             end_11,
  output logic signed [25:0]     acc_next,
  output logic signed [15:0]     up_shift,

  input  logic [1:0]             slot_12,
  input  logic [1:0][25:0]       acc_12,
  input  logic [1:0]             issue_ok_11,
  input  logic [1:0]             queue_full,
  input  logic [1:0][7:0]        tone_11,
  input  logic [1:0][1:0]        state_11,
  input  logic [1:0]             cancel_11,
  input  logic [1:0][2:0]        stamp_11,
  input  logic [1:0]             mean_write_11,
  output logic [1:0]             issue,
  output logic signed [16:0]     push_delta,

  output logic [7:0]             tone_13,
  output logic [1:0]             state_13,
  output logic                   cancel_13,
  output logic [2:0]             stamp_13,
  output logic                   mean_write_13
);

  import feedline_pkg::*;

  function automatic logic signed [16:0] clamp_delta(input logic signed [25:0] value, input logic [15:0] limit);
    logic signed [26:0] upper;
    upper = $signed({11'h000, limit});
    if (27'(value) > upper) begin
      clamp_delta = $signed({1'b0, limit});
    end else if (27'(value) < -upper) begin
      clamp_delta = -$signed({1'b0, limit});
    end else begin
      clamp_delta = value[16:0];
    end
  endfunction

  // Lane 1 runs one cycle behind lane 0, so a stage here serves one lane a cycle. Each
  // stage selects lane 1 on lane 1's own valid bit for it, and lane 0 otherwise.
  logic pick_2;
  logic pick_10;
  logic pick_12;

  assign pick_2 = slot_2[1];
  assign pick_10 = slot_10[1];
  assign pick_12 = slot_12[1];

  // clock gates of the stages
  logic clk_end_11;
  logic clk_slot_11;
  logic clk_stream;
  logic clk_slot_13;

  clock_gate u_gate_end_11 (.clk(clk), .enable(end_10[0] || end_10[1]), .scan_en(scan_en), .gated_clk(clk_end_11));
  clock_gate u_gate_slot_11 (.clk(clk), .enable(slot_10[0] || slot_10[1]), .scan_en(scan_en), .gated_clk(clk_slot_11));
  clock_gate u_gate_stream (.clk(clk), .enable(end_11[0] || end_11[1]), .scan_en(scan_en), .gated_clk(clk_stream));
  clock_gate u_gate_slot_13 (.clk(clk), .enable(slot_12[0] || slot_12[1]), .scan_en(scan_en), .gated_clk(clk_slot_13));

  // cycle 2: sent record and the period-end rules
  logic       recorded;
  logic [1:0] state_now;
  logic [2:0] stamp_now;
  logic       outstanding;
  logic       accepted;
  logic       unseeded;
  logic       period_end;
  logic       rule_straddle;
  logic       rule_hold;
  logic       rule_project;

  assign recorded = slot_2[pick_2] && absent[pick_2] && state[pick_2] == ST_WAIT;
  assign state_now = recorded ? ST_SENT : state[pick_2];
  assign stamp_now = recorded ? rt_epoch[pick_2] : stamp[pick_2];
  assign outstanding = (state_now == ST_WAIT) || (state_now == ST_SENT && stamp_now != epoch[pick_2]);
  assign accepted = state_now == ST_SENT && stamp_now == epoch[pick_2];
  assign unseeded = fresh[pick_2] || !seeded[pick_2];
  assign period_end = end_2[pick_2];
  assign rule_seed = period_end && unseeded && !outstanding;
  assign rule_straddle = period_end && unseeded && outstanding;
  assign rule_hold = period_end && !unseeded && !outstanding && k_zero[pick_2];
  assign rule_project = period_end && !unseeded && !outstanding && !k_zero[pick_2];

  logic       grad_update_next;
  logic       grad_unseed_next;
  logic       minus_next;
  logic       mean_write_next;
  logic [1:0] state_next;
  logic [2:0] stamp_next;
  logic       cancel_next;
  logic       issue_ok_next;
  logic       credit_next;

  assign grad_update_next = rule_seed || rule_hold || rule_project;
  assign grad_unseed_next = rule_straddle && fresh[pick_2];
  assign minus_next = !cancel[pick_2] && ((rule_seed && accepted) || rule_straddle);
  assign mean_write_next = rule_seed || rule_project;
  assign state_next = (rule_seed || (accepted && rule_project)) ? ST_IDLE : state_now;
  assign cancel_next = rule_seed ? 1'b0 : (rule_straddle || cancel[pick_2]);
  assign credit_next = rule_project && accepted;

  // a zero K defers acceptance to the next period; going back to IDLE here would let a retry send the delta again
  assign stamp_next = (rule_hold && accepted) ? epoch[pick_2] + 3'd1 : stamp_now;
  assign issue_ok_next = period_end ? rule_project : (state_now == ST_IDLE && seeded[pick_2] && !k_zero[pick_2]);

  assign control = {grad_update_next, grad_unseed_next, minus_next, mean_write_next, state_next,
                    cancel_next, stamp_next, issue_ok_next, credit_next, rule_project};

  // cycle 10: clamp of the old accumulator, projected shift and the flags of cycle 11
  logic signed [25:0] shift;
  logic signed [16:0] clamp_11;
  logic               minus_11;
  logic               credit_11;
  logic               project_11;

  always_ff @(posedge clk_end_11 or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      clamp_11 <= '0;
    end else begin
      shift <= projection;
      clamp_11 <= clamp_delta(acc_10[pick_10], cfg_clamp);
    end
  end

  always_ff @(posedge clk_slot_11 or negedge rst_n) begin
    if (!rst_n) begin
      {grad_update_11, grad_unseed_11, minus_11, credit_11, project_11} <= '0;
    end else begin
      {grad_update_11, grad_unseed_11, minus_11, credit_11, project_11} <= control_9[pick_10];
    end
  end

  // cycle 11: accumulate and stream
  logic               pick_11;
  logic signed [25:0] acc_old;
  logic signed [26:0] acc_sum;
  logic signed [26:0] stream_sum;
  logic signed [15:0] stream_next;

  assign pick_11 = slot_11[1];
  assign acc_old = acc_10[pick_11];
  assign acc_sum = 27'(acc_old) + 27'(shift);
  assign stream_sum = 27'(shift) + 27'(credit_11 ? clamp_11 : 17'sd0);

  always_comb begin
    if (project_11) begin
      if (acc_sum > 27'sd33554431) begin
        acc_next = 26'sh1FFFFFF;
      end else if (acc_sum < -27'sd33554432) begin
        acc_next = 26'sh2000000;
      end else begin
        acc_next = acc_sum[25:0];
      end
    end else if (minus_11) begin
      acc_next = acc_old - 26'(clamp_11);
    end else begin
      acc_next = acc_old;
    end
  end

  always_comb begin
    if (!project_11) begin
      stream_next = '0;
    end else if (stream_sum > 27'sd32767) begin
      stream_next = 16'sh7FFF;
    end else if (stream_sum < -27'sd32768) begin
      stream_next = 16'sh8000;
    end else begin
      stream_next = stream_sum[15:0];
    end
  end

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      up_shift <= '0;
    end else begin
      up_shift <= stream_next;
    end
  end

  // cycle 12: compare and issue
  logic signed [25:0] acc_now;
  logic [25:0]        magnitude;
  logic               issue_now;

  assign acc_now = acc_12[pick_12];
  assign magnitude = acc_now[25] ? 26'(-acc_now) : acc_now;
  assign issue_now = slot_12[pick_12] && issue_ok_11[pick_12] && acc_now != '0 && magnitude >= {10'h000, cfg_threshold} && !queue_full[pick_12];
  assign issue[0] = issue_now && !pick_12;
  assign issue[1] = issue_now && pick_12;
  assign push_delta = clamp_delta(acc_now, cfg_clamp);

  // history write fields of cycle 13
  always_ff @(posedge clk_slot_13 or negedge rst_n) begin
    if (!rst_n) begin
      tone_13 <= '0;
      state_13 <= '0;
      cancel_13 <= 1'b0;
      stamp_13 <= '0;
      mean_write_13 <= 1'b0;
    end else begin
      tone_13 <= tone_11[pick_12];
      state_13 <= issue_now ? ST_WAIT : state_11[pick_12];
      cancel_13 <= cancel_11[pick_12];
      stamp_13 <= stamp_11[pick_12];
      mean_write_13 <= mean_write_11[pick_12];
    end
  end

  // checks
  lanes_apart_rules: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_2[0] && slot_2[1]));
  lanes_apart_clamp: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_10[0] && slot_10[1]));
  lanes_apart_accumulate: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_11[0] && slot_11[1]));
  lanes_apart_issue: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_12[0] && slot_12[1]));

endmodule
