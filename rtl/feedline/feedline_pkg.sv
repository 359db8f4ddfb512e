package feedline_pkg;

  // normalizer request to result, in clk cycles
  localparam int NORM_LATENCY = 8;

  // tracker states in the history word
  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_WAIT = 2'd1;
  localparam logic [1:0] ST_SENT = 2'd2;

  // sums word
  localparam int SUM_IP = 0;
  localparam int SUM_QP = 16;
  localparam int SUM_IM = 32;
  localparam int SUM_QM = 48;

  // gradient word
  localparam int GRAD_DB_I = 0;
  localparam int GRAD_DB_Q = 16;
  localparam int GRAD_DF = 32;
  localparam int GRAD_KM = 48;
  localparam int GRAD_KE = 57;
  localparam int GRAD_SEEDED = 63;

  // history word
  localparam int HIST_MI = 0;
  localparam int HIST_MQ = 16;
  localparam int HIST_ACC = 32;
  localparam int HIST_ST = 58;
  localparam int HIST_EP = 60;
  localparam int HIST_CAN = 63;

  // values written by the reset sweep
  localparam logic [63:0] SUMS_SWEEP = 64'h0;
  localparam logic [63:0] GRAD_SWEEP = 64'h0000_0100_0000_0000;
  localparam logic [63:0] HIST_SWEEP = 64'h0;

  // a ring write of delta f touches DF and clears SEEDED
  localparam logic [63:0] GRAD_DF_MASK = 64'h8000_FFFF_0000_0000;

endpackage
