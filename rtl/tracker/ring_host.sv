module ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [14:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  input  logic        ring_rsp_ready,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,

  output logic        host_request,
  output logic        host_write,
  output logic [14:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CHECK,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] check_count;
  logic   acknowledge_seen;
  logic   ready_seen;

  sync_2ff u_sync_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  // both synchronizers leave reset together, so a stale acknowledge is seen before the core reads as ready
  sync_2ff u_sync_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  assign ring_req_ready = (state == IDLE) && ready_seen && !acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      host_request <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_wdata <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_rdata <= '0;
      ring_rsp_error <= 1'b0;
      check_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (ring_req_valid && ring_req_ready) begin
            host_request <= 1'b1;
            host_write <= ring_req_write;
            host_address <= ring_req_addr;
            host_wdata <= ring_req_wdata;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            ring_rsp_rdata <= core_rdata;
            ring_rsp_error <= core_error;
            host_request <= 1'b0;
            check_count <= '0;
            state <= CHECK;
          end else if (!ready_seen) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_rdata <= '0;
            ring_rsp_error <= 1'b1;
            host_request <= 1'b0;
            state <= RESPOND;
          end
        end
        // a core reset can clear the response while the acknowledge is still in the synchronizer, so the
        // response is only given once the ready flag has stayed high for its whole synchronizer delay
        CHECK: begin
          check_count <= check_count + 2'd1;
          if (!ready_seen) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_rdata <= '0;
            ring_rsp_error <= 1'b1;
            state <= RESPOND;
          end else if (check_count == 2'd2) begin
            ring_rsp_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          if (ring_rsp_ready) begin
            ring_rsp_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) ring_rsp_valid && !ring_rsp_ready |=> ring_rsp_valid && $stable(ring_rsp_rdata) && $stable(ring_rsp_error));

endmodule
