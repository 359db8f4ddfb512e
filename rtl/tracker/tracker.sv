module tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [45:0]  scan_in,
  output logic [45:0]  scan_out,

  input  logic [7:0]   iq_valid,
  input  logic [7:0]   iq_sync,
  input  logic [127:0] iq_i,
  input  logic [127:0] iq_q,

  output logic         retune_valid,
  input  logic         retune_ready,
  output logic [39:0]  retune_data,
  output logic         mod_valid,
  output logic         mod_half,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [63:0]  pkt_data,
  output logic         pkt_sof,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [14:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error
);

  // resets
  logic core_rst_n;
  logic host_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // sequencer
  logic       seq_active;
  logic       seq_half;
  logic       seq_first;
  logic       seq_last;
  logic       seq_blank;
  logic       seq_fresh;
  logic [2:0] seq_epoch;
  logic [2:0] seq_scale;
  logic [2:0] seq_rt_epoch;
  logic       core_ready;
  logic [6:0] mod_n;
  logic [11:0] latency;
  logic [11:0] blank;
  logic       mod_n_written;

  sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mod_n         (mod_n),
    .latency       (latency),
    .blank         (blank),
    .mod_n_written (mod_n_written),
    .core_ready    (core_ready),
    .mod_valid     (mod_valid),
    .mod_half      (mod_half),
    .seq_active    (seq_active),
    .seq_half      (seq_half),
    .seq_first     (seq_first),
    .seq_last      (seq_last),
    .seq_blank     (seq_blank),
    .seq_fresh     (seq_fresh),
    .seq_epoch     (seq_epoch),
    .seq_scale     (seq_scale),
    .seq_rt_epoch  (seq_rt_epoch)
  );

  // partitions, west to east
  logic [3:0]  rt_valid;
  logic [47:0] rt_data;
  logic [3:0]  rt_credit;
  logic [3:0]  rt_sent;
  logic [3:0]  fb_valid;
  logic [3:0]  fb_lane;
  logic [31:0] fb_tone;
  logic [63:0] fb_shift;
  logic [4:0]  ring_valid;
  logic [79:0] ring_data;
  logic [79:0] feedline_scan_in [4];
  logic [79:0] feedline_scan_out [4];

  // chain i runs west through segment i of every partition and back east through segment 40 + i
  assign feedline_scan_in[3][39:0] = scan_in[39:0];
  assign feedline_scan_in[2][39:0] = feedline_scan_out[3][39:0];
  assign feedline_scan_in[1][39:0] = feedline_scan_out[2][39:0];
  assign feedline_scan_in[0][39:0] = feedline_scan_out[1][39:0];
  assign feedline_scan_in[0][79:40] = feedline_scan_out[0][39:0];
  assign feedline_scan_in[1][79:40] = feedline_scan_out[0][79:40];
  assign feedline_scan_in[2][79:40] = feedline_scan_out[1][79:40];
  assign feedline_scan_in[3][79:40] = feedline_scan_out[2][79:40];
  assign scan_out[39:0] = feedline_scan_out[3][79:40];

  feedline u_feedline_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (feedline_scan_in[0]),
    .scan_out     (feedline_scan_out[0]),
    .iq_valid     (iq_valid[1:0]),
    .iq_sync      (iq_sync[1:0]),
    .iq_i         (iq_i[31:0]),
    .iq_q         (iq_q[31:0]),
    .seq_active   (seq_active),
    .seq_half     (seq_half),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_blank    (seq_blank),
    .seq_fresh    (seq_fresh),
    .seq_epoch    (seq_epoch),
    .seq_scale    (seq_scale),
    .seq_rt_epoch (seq_rt_epoch),
    .rt_valid     (rt_valid[0]),
    .rt_data      (rt_data[11:0]),
    .rt_credit    (rt_credit[0]),
    .rt_sent      (rt_sent[0]),
    .fb_valid     (fb_valid[0]),
    .fb_lane      (fb_lane[0]),
    .fb_tone      (fb_tone[7:0]),
    .fb_shift     (fb_shift[15:0]),
    .rn_in_valid  (ring_valid[0]),
    .rn_in_data   (ring_data[15:0]),
    .rn_out_valid (ring_valid[1]),
    .rn_out_data  (ring_data[31:16])
  );

  feedline u_feedline_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (feedline_scan_in[1]),
    .scan_out     (feedline_scan_out[1]),
    .iq_valid     (iq_valid[3:2]),
    .iq_sync      (iq_sync[3:2]),
    .iq_i         (iq_i[63:32]),
    .iq_q         (iq_q[63:32]),
    .seq_active   (seq_active),
    .seq_half     (seq_half),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_blank    (seq_blank),
    .seq_fresh    (seq_fresh),
    .seq_epoch    (seq_epoch),
    .seq_scale    (seq_scale),
    .seq_rt_epoch (seq_rt_epoch),
    .rt_valid     (rt_valid[1]),
    .rt_data      (rt_data[23:12]),
    .rt_credit    (rt_credit[1]),
    .rt_sent      (rt_sent[1]),
    .fb_valid     (fb_valid[1]),
    .fb_lane      (fb_lane[1]),
    .fb_tone      (fb_tone[15:8]),
    .fb_shift     (fb_shift[31:16]),
    .rn_in_valid  (ring_valid[1]),
    .rn_in_data   (ring_data[31:16]),
    .rn_out_valid (ring_valid[2]),
    .rn_out_data  (ring_data[47:32])
  );

  feedline u_feedline_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (feedline_scan_in[2]),
    .scan_out     (feedline_scan_out[2]),
    .iq_valid     (iq_valid[5:4]),
    .iq_sync      (iq_sync[5:4]),
    .iq_i         (iq_i[95:64]),
    .iq_q         (iq_q[95:64]),
    .seq_active   (seq_active),
    .seq_half     (seq_half),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_blank    (seq_blank),
    .seq_fresh    (seq_fresh),
    .seq_epoch    (seq_epoch),
    .seq_scale    (seq_scale),
    .seq_rt_epoch (seq_rt_epoch),
    .rt_valid     (rt_valid[2]),
    .rt_data      (rt_data[35:24]),
    .rt_credit    (rt_credit[2]),
    .rt_sent      (rt_sent[2]),
    .fb_valid     (fb_valid[2]),
    .fb_lane      (fb_lane[2]),
    .fb_tone      (fb_tone[23:16]),
    .fb_shift     (fb_shift[47:32]),
    .rn_in_valid  (ring_valid[2]),
    .rn_in_data   (ring_data[47:32]),
    .rn_out_valid (ring_valid[3]),
    .rn_out_data  (ring_data[63:48])
  );

  feedline u_feedline_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (feedline_scan_in[3]),
    .scan_out     (feedline_scan_out[3]),
    .iq_valid     (iq_valid[7:6]),
    .iq_sync      (iq_sync[7:6]),
    .iq_i         (iq_i[127:96]),
    .iq_q         (iq_q[127:96]),
    .seq_active   (seq_active),
    .seq_half     (seq_half),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_blank    (seq_blank),
    .seq_fresh    (seq_fresh),
    .seq_epoch    (seq_epoch),
    .seq_scale    (seq_scale),
    .seq_rt_epoch (seq_rt_epoch),
    .rt_valid     (rt_valid[3]),
    .rt_data      (rt_data[47:36]),
    .rt_credit    (rt_credit[3]),
    .rt_sent      (rt_sent[3]),
    .fb_valid     (fb_valid[3]),
    .fb_lane      (fb_lane[3]),
    .fb_tone      (fb_tone[31:24]),
    .fb_shift     (fb_shift[63:48]),
    .rn_in_valid  (ring_valid[3]),
    .rn_in_data   (ring_data[63:48]),
    .rn_out_valid (ring_valid[4]),
    .rn_out_data  (ring_data[79:64])
  );

  // the flow stitches chains 40 to 45 through the top's own flops
  assign scan_out[45:40] = '0;

  // retune port
  retune_arbiter u_retune_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rt_valid     (rt_valid),
    .rt_data      (rt_data),
    .rt_credit    (rt_credit),
    .rt_sent      (rt_sent),
    .retune_valid (retune_valid),
    .retune_ready (retune_ready),
    .retune_data  (retune_data)
  );

  // shift stream
  logic frame_done;

  frame_buffer u_frame_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fb_valid   (fb_valid),
    .fb_lane    (fb_lane),
    .fb_tone    (fb_tone),
    .fb_shift   (fb_shift),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_data   (pkt_data),
    .pkt_sof    (pkt_sof),
    .frame_done (frame_done)
  );

  // register ring
  logic        host_request;
  logic        host_write;
  logic [14:0] host_address;
  logic [31:0] host_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;
  logic        core_error;

  ring_host u_ring_host (
    .ring_clk         (ring_clk),
    .ring_rst_n       (host_rst_n),
    .ring_req_valid   (ring_req_valid),
    .ring_req_ready   (ring_req_ready),
    .ring_req_write   (ring_req_write),
    .ring_req_addr    (ring_req_addr),
    .ring_req_wdata   (ring_req_wdata),
    .ring_rsp_valid   (ring_rsp_valid),
    .ring_rsp_ready   (ring_rsp_ready),
    .ring_rsp_rdata   (ring_rsp_rdata),
    .ring_rsp_error   (ring_rsp_error),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .core_ready       (core_ready)
  );

  ring_master u_ring_master (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .core_ready       (core_ready),
    .frame_done       (frame_done),
    .delta_sent       (|rt_sent),
    .mod_n            (mod_n),
    .latency          (latency),
    .blank            (blank),
    .mod_n_written    (mod_n_written),
    .rn_out_valid     (ring_valid[0]),
    .rn_out_data      (ring_data[15:0]),
    .rn_in_valid      (ring_valid[4]),
    .rn_in_data       (ring_data[79:64])
  );

endmodule
