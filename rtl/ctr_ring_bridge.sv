// =============================================================================
// ctr_ring_bridge.sv  --  ring to core request handshake
// =============================================================================

module ctr_ring_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  output logic [1:0]  ring_rsp_status,
  output logic [31:0] ring_rsp_data,
  output logic        core_down,

  // Core side
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_data
);

  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_HOLD,
    RING_REQUEST
  } ring_state_t;

  ring_state_t ring_state;
  logic [1:0]  settle_count;
  logic        settled;
  logic        request_line;
  logic        ack_sync;
  logic        busy_sync;

  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        ack_line;
  logic        busy_line;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;

  ctr_sync u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack_line),
    .q   (ack_sync)
  );

  ctr_sync u_busy_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (busy_line),
    .q   (busy_sync)
  );

  ctr_sync u_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (rst),
    .q   (core_down)
  );

  assign ring_req_ready = ring_state == RING_IDLE && !core_down;

  // The synchronizers restart from zero with the ring reset, so a request
  // taken just after it is held until they show the core's real state. The
  // request line rises only once the core side has finished the previous
  // request, which may have outlived a ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state     <= RING_IDLE;
      settle_count   <= '0;
      settled        <= 1'b0;
      request_line   <= 1'b0;
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= 1'b0;
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
        if (settle_count == 2'd3)
          settled <= 1'b1;
      end

      case (ring_state)
        RING_IDLE: begin
          if (ring_req_valid && ring_req_ready)
            ring_state <= RING_HOLD;
        end

        RING_HOLD: begin
          if (core_down) begin
            ring_rsp_valid <= 1'b1;
            ring_state     <= RING_IDLE;
          end else if (settled && !ack_sync && !busy_sync) begin
            request_line <= 1'b1;
            ring_state   <= RING_REQUEST;
          end
        end

        default: begin
          if (core_down || ack_sync) begin
            request_line   <= 1'b0;
            ring_rsp_valid <= 1'b1;
            ring_state     <= RING_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && ring_req_valid && ring_req_ready) begin
      held_write <= ring_req_write;
      held_addr  <= ring_req_addr;
      held_wdata <= ring_req_wdata;
    end
    if (ring_state == RING_HOLD && core_down) begin
      ring_rsp_status <= STATUS_ERROR;
      ring_rsp_data   <= 32'd0;
    end
    if (ring_state == RING_REQUEST && (core_down || ack_sync)) begin
      ring_rsp_status <= core_down ? STATUS_ERROR : held_status;
      ring_rsp_data   <= core_down ? 32'd0 : held_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // After a core reset a request is taken only once the request line has
  // been seen low, so a request that was in flight is never run twice.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        armed;

  ctr_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_line),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state     <= CORE_IDLE;
      armed          <= 1'b0;
      core_req_valid <= 1'b0;
      ack_line       <= 1'b0;
      busy_line      <= 1'b0;
    end else begin
      core_req_valid <= 1'b0;
      if (!request_sync)
        armed <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          if (armed && request_sync && core_ready) begin
            core_req_valid <= 1'b1;
            busy_line      <= 1'b1;
            core_state     <= CORE_EXEC;
          end
        end

        CORE_EXEC: begin
          if (core_rsp_valid) begin
            ack_line   <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        default: begin
          if (!request_sync) begin
            ack_line   <= 1'b0;
            busy_line  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Held data has no reset, so a reset never turns into a returned value
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && armed && request_sync && core_ready) begin
      core_req_write <= held_write;
      core_req_addr  <= held_addr;
      core_req_wdata <= held_wdata;
    end
    if (core_state == CORE_EXEC && core_rsp_valid) begin
      held_status <= core_rsp_status;
      held_rdata  <= core_rsp_data;
    end
  end

endmodule
