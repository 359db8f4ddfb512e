module ring_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [14:0] host_address,
  input  logic [31:0] host_wdata,
  output logic        core_acknowledge,
  output logic [31:0] core_rdata,
  output logic        core_error,

  input  logic        core_ready,
  input  logic        frame_done,
  input  logic        delta_sent,
  output logic [6:0]  mod_n,
  output logic [11:0] latency,
  output logic [11:0] blank,
  output logic        mod_n_written,

  output logic        rn_out_valid,
  output logic [15:0] rn_out_data,
  input  logic        rn_in_valid,
  input  logic [15:0] rn_in_data
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    EXECUTE,
    SEND,
    RECEIVE,
    DONE
  } state_t;

  state_t state;
  logic   request_seen;
  logic   abandoned;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (request_seen)
  );

  // request fields are stable while the request level is high
  logic        write;
  logic [2:0]  node;
  logic [11:0] offset;
  logic [31:0] wdata;

  // ring input register
  logic        ring_valid;
  logic [15:0] ring_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      ring_data <= '0;
    end else begin
      ring_valid <= rn_in_valid;
      ring_data <= rn_in_data;
    end
  end

  // node 0 registers
  logic [31:0] frames;
  logic [31:0] retunes;
  logic        mod_n_legal;
  logic [31:0] local_rdata;
  logic        local_error;

  assign mod_n_legal = (wdata >= 32'd8) && (wdata <= 32'd64) && !wdata[0];

  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (offset)
      12'd0: begin
        local_rdata = {25'd0, mod_n};
        local_error = write && !mod_n_legal;
      end
      12'd1: local_rdata = {20'd0, latency};
      12'd2: local_rdata = {20'd0, blank};
      12'd3: begin
        local_rdata = {31'd0, core_ready};
        local_error = write;
      end
      12'd4: begin
        local_rdata = frames;
        local_error = write;
      end
      12'd5: begin
        local_rdata = retunes;
        local_error = write;
      end
      default: local_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      retunes <= '0;
    end else begin
      frames <= frames + 32'(frame_done);
      retunes <= retunes + 32'(delta_sent);
    end
  end

  // transaction
  logic [1:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat <= '0;
      abandoned <= 1'b0;
      write <= 1'b0;
      node <= '0;
      offset <= '0;
      wdata <= '0;
      core_acknowledge <= 1'b0;
      core_rdata <= '0;
      core_error <= 1'b0;
      mod_n <= 7'd16;
      latency <= 12'd64;
      blank <= 12'd4;
      mod_n_written <= 1'b0;
      rn_out_valid <= 1'b0;
      rn_out_data <= '0;
    end else begin
      mod_n_written <= 1'b0;
      rn_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen && core_ready) begin
            abandoned <= 1'b0;
            write <= host_write;
            node <= host_address[14:12];
            offset <= host_address[11:0];
            wdata <= host_wdata;
            beat <= '0;
            state <= CHECK;
          end
        end
        // a ring reset clears the request fields while the request level is still in the synchronizer,
        // so a request is only executed once that level has stayed high for its whole synchronizer delay
        CHECK: begin
          beat <= beat + 2'd1;
          if (!request_seen) begin
            state <= IDLE;
          end else if (beat == 2'd2) begin
            beat <= '0;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (node == 3'd0) begin
            core_rdata <= (write || local_error) ? 32'd0 : local_rdata;
            core_error <= local_error;
            core_acknowledge <= 1'b1;
            state <= DONE;
            if (write && !local_error) begin
              case (offset)
                12'd0: begin
                  mod_n <= wdata[6:0];
                  mod_n_written <= 1'b1;
                end
                12'd1: latency <= wdata[11:0];
                default: blank <= wdata[11:0];
              endcase
            end
          end else if (node > 3'd4) begin
            core_rdata <= '0;
            core_error <= 1'b1;
            core_acknowledge <= 1'b1;
            state <= DONE;
          end else begin
            rn_out_valid <= 1'b1;
            rn_out_data <= {1'b0, write, 2'(node - 3'd1), offset};
            beat <= 2'd1;
            state <= SEND;
          end
        end
        // A ring reset drops the request level while the ring runs the access. The access is
        // finished but not answered, or a new request would take its response for its own.
        SEND: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          rn_out_valid <= 1'b1;
          rn_out_data <= (beat == 2'd1) ? wdata[31:16] : wdata[15:0];
          beat <= beat + 2'd1;
          if (beat == 2'd2) begin
            beat <= '0;
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (ring_valid) begin
            beat <= beat + 2'd1;
            case (beat)
              2'd0: core_error <= ring_data[14] || !ring_data[15];
              2'd1: core_rdata[31:16] <= ring_data;
              default: begin
                core_rdata[15:0] <= ring_data;
                beat <= '0;
                if (abandoned || !request_seen) begin
                  state <= IDLE;
                end else begin
                  core_acknowledge <= 1'b1;
                  state <= DONE;
                end
              end
            endcase
          end
        end
        default: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) state == RECEIVE && ring_valid && beat == 2'd0 |-> ring_data[15]);

endmodule
