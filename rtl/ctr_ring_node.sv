// =============================================================================
// ctr_ring_node.sv  --  register ring node of the block
// =============================================================================

module ctr_ring_node
  import ctr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_data,
  input  logic        core_down
);

  typedef enum logic [1:0] {
    WORD_PASS,
    WORD_ZERO,
    WORD_CONSUME,
    WORD_FILL
  } payload_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_WAIT,
    NODE_RESPOND
  } node_state_t;

  // ---------------------------------------------------------------------------
  // Input stage and frame position
  // ---------------------------------------------------------------------------
  logic        expect_header;
  logic        word_valid;
  logic        word_header;
  logic [31:0] word_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      expect_header <= 1'b1;
      word_valid    <= 1'b0;
      word_header   <= 1'b0;
      word_data     <= '0;
    end else begin
      word_valid  <= ring_in_valid;
      word_header <= ring_in_valid && expect_header;
      word_data   <= ring_in_data;
      if (ring_in_valid)
        expect_header <= !expect_header;
    end
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------
  logic [1:0]  kind;
  logic [5:0]  node;
  logic        write;
  logic [6:0]  tag;
  logic        for_us;
  logic        empty_slot;

  assign kind       = word_data[31:30];
  assign node       = word_data[29:24];
  assign write      = word_data[23];
  assign tag        = word_data[22:16];
  assign for_us     = word_header && kind == RING_REQUEST && node == RING_NODE_ID;
  assign empty_slot = word_header && kind == RING_EMPTY;

  node_state_t state;
  payload_t    payload;
  logic        saved_write;
  logic [6:0]  saved_tag;
  logic [15:0] saved_status;
  logic [31:0] saved_data;
  logic [31:0] out_word;

  always_comb begin
    out_word = word_data;
    if (word_header) begin
      if (for_us) begin
        if (core_down)
          out_word = {RING_RESPONSE, RING_NODE_ID, write, tag, RING_ERROR};
        else if (state != NODE_IDLE || !req_ready)
          out_word = {RING_RESPONSE, RING_NODE_ID, write, tag, RING_BUSY};
        else
          out_word = '0;
      end else if (empty_slot && state == NODE_RESPOND) begin
        out_word = {RING_RESPONSE, RING_NODE_ID, saved_write, saved_tag,
                    core_down ? 16'(RING_ERROR) : saved_status};
      end
    end else if (word_valid) begin
      case (payload)
        WORD_ZERO:    out_word = '0;
        WORD_CONSUME: out_word = '0;
        WORD_FILL:    out_word = saved_data;
        default:      out_word = word_data;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request state
  // ---------------------------------------------------------------------------
  assign req_valid = word_valid && !word_header && payload == WORD_CONSUME;
  assign req_wdata = word_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state   <= NODE_IDLE;
      payload <= WORD_PASS;
    end else begin
      if (word_header) begin
        payload <= WORD_PASS;
        if (for_us) begin
          if (core_down || state != NODE_IDLE || !req_ready) begin
            payload <= WORD_ZERO;
          end else begin
            payload <= WORD_CONSUME;
            state   <= NODE_WAIT;
          end
        end else if (empty_slot && state == NODE_RESPOND) begin
          payload <= WORD_FILL;
          state   <= NODE_IDLE;
        end
      end

      // The core reset can rise between header and payload, and the request
      // is then answered ERROR here because the bridge no longer takes it.
      if (req_valid && !req_ready)
        state <= NODE_RESPOND;
      if (rsp_valid && state == NODE_WAIT)
        state <= NODE_RESPOND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_us && !core_down && state == NODE_IDLE && req_ready) begin
      saved_write <= write;
      saved_tag   <= tag;
      req_addr    <= word_data[15:0];
    end
    // A request that the bridge no longer takes, and an answer not yet
    // placed while the core reset is seen, are answered ERROR, since the
    // reset undoes what the core did. An answer placed in a cycle in which
    // the reset is seen takes ERROR in its header above and a zero payload
    // from here.
    if ((req_valid && !req_ready) || (core_down && state == NODE_RESPOND)) begin
      saved_status <= RING_ERROR;
      saved_data   <= '0;
    end else if (rsp_valid) begin
      saved_status <= 16'(rsp_status);
      saved_data   <= rsp_data;
    end
  end

  assign req_write = saved_write;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_data  <= out_word;
    end
  end

endmodule
