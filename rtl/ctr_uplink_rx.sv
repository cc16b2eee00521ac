// =============================================================================
// ctr_uplink_rx.sv  --  up-link receive queues and credit return
// =============================================================================

module ctr_uplink_rx
  import ctr_pkg::*;
#(
  localparam int DESTS = TOP_VF_BANKS + TOP_TENANT_BANKS + 2
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            up_valid,
  input  logic [UP_W-1:0] up_data,
  output logic [1:0]      up_credit,

  // Class 0: spills and DONE
  output logic            spill_valid,
  output logic [UP_W-1:0] spill_data,
  output logic [DESTS:0]  spill_route,
  input  logic            spill_ready,

  // Class 1: FLOW records
  output logic            flow_valid,
  output logic [UP_W-1:0] flow_data,
  input  logic            flow_ready,

  input  logic            old_parity,
  output logic            old_spill
);

  localparam int DEPTH = UP_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [1:0]      push;
  logic [1:0]      pop;
  logic [1:0]      head_valid;
  logic [UP_W-1:0] head_data [2];
  logic [DEPTH-1:0] old_entry;
  logic [DESTS:0]   head_route;

  // ---------------------------------------------------------------------------
  // Spill destination
  // ---------------------------------------------------------------------------
  // One-hot over the merge's destinations (VF banks, tenant banks, port
  // class, cleared totals), with DONE in the top bit. A message that sets no
  // bit is dropped by the merge.
  function automatic logic [DESTS:0] route(input logic [UP_W-1:0] message);
    logic [1:0] kind;
    logic [1:0] level;
    logic [8:0] index;

    kind  = message[UP_TYPE_LSB +: 2];
    level = message[UP_LEVEL_LSB +: 2];
    index = message[UP_INDEX_LSB +: 9];

    route = '0;
    if (kind == UP_DONE)
      route[DESTS] = 1'b1;
    else if (kind == UP_SPILL) begin
      if (message[UP_CLEARED])
        route[DESTS - 1] = 1'b1;
      else if (level == LVL_VF)
        route[int'(index) % TOP_VF_BANKS] = 1'b1;
      else if (level == LVL_TENANT)
        route[TOP_VF_BANKS + int'(index) % TOP_TENANT_BANKS] = 1'b1;
      else if (level == LVL_PC)
        route[DESTS - 2] = 1'b1;
    end
  endfunction

  assign push[1] = up_valid && up_data[UP_TYPE_LSB +: 2] == UP_FLOW;
  assign push[0] = up_valid && up_data[UP_TYPE_LSB +: 2] != UP_FLOW;

  assign pop[0] = spill_valid && spill_ready;
  assign pop[1] = flow_valid && flow_ready;

  // ---------------------------------------------------------------------------
  // Class queues
  // ---------------------------------------------------------------------------
  // The queue head sits in a register of its own, so the spill routing
  // behind it starts from a flop rather than from the slot multiplexer.
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [UP_W-1:0]  slot [DEPTH];
    logic [DEPTH-1:0] filled;
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic             refill;
    logic             head_free;
    logic             head_old;

    assign head_free = !head_valid[c] || pop[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        filled    <= '0;
      end else begin
        if (push[c])
          write_ptr <= write_ptr + 1'b1;
        if (refill)
          read_ptr <= read_ptr + 1'b1;
        for (int i = 0; i < DEPTH; i++) begin
          if (push[c] && write_ptr == PTR_W'(i))
            filled[i] <= 1'b1;
          else if (refill && read_ptr == PTR_W'(i))
            filled[i] <= 1'b0;
        end
      end
    end

    // An empty slot follows the link stage, so its own flag is the only
    // enable of its data and the push decode stays off the 144 bits.
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++)
        if (!filled[i])
          slot[i] <= up_data;
    end

    if (c == 0) begin : g_spill
      // Spill head, two entries deep
      // The slots refill a spare register behind the head whenever it is
      // empty, so the refill waits on a flop and not on the merge's grant.
      // The head takes the spare first, else the slot, and a spill still
      // leaves every cycle.
      logic [DESTS:0]  slot_route [DEPTH];
      logic            spare_valid;
      logic [UP_W-1:0] spare_data;
      logic [DESTS:0]  spare_route;
      logic            spare_old;
      logic [UP_W-1:0] next_data;
      logic [DESTS:0]  next_route;

      assign refill = filled[read_ptr] && !spare_valid;

      // The destination is decoded as a message is queued, to keep the
      // decode off the merge's grant and the queue's refill paths.
      always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++)
          if (!filled[i])
            slot_route[i] <= route(up_data);
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          head_valid[c] <= 1'b0;
          spare_valid   <= 1'b0;
        end else if (head_free) begin
          head_valid[c] <= spare_valid || refill;
          spare_valid   <= 1'b0;
        end else if (refill) begin
          spare_valid   <= 1'b1;
        end
      end

      assign next_data  = spare_valid ? spare_data  : slot[read_ptr];
      assign next_route = spare_valid ? spare_route : slot_route[read_ptr];

      always_ff @(posedge clk) begin
        if (!spare_valid) begin
          spare_data  <= slot[read_ptr];
          spare_route <= slot_route[read_ptr];
        end
        if (head_free) begin
          head_data[c] <= next_data;
          head_route   <= next_route;
        end
      end

      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign old_entry[i] = filled[i]
                           && slot[i][UP_TYPE_LSB +: 2] == UP_SPILL
                           && slot[i][UP_PARITY] == old_parity;
      end
      assign spare_old = spare_valid
                      && spare_data[UP_TYPE_LSB +: 2] == UP_SPILL
                      && spare_data[UP_PARITY] == old_parity;
      assign head_old  = spare_old
                      || head_valid[c]
                      && head_data[c][UP_TYPE_LSB +: 2] == UP_SPILL
                      && head_data[c][UP_PARITY] == old_parity;
    end else begin : g_flow
      assign refill = filled[read_ptr] && head_free;

      always_ff @(posedge clk) begin
        if (rst)
          head_valid[c] <= 1'b0;
        else if (head_free)
          head_valid[c] <= refill;
      end

      always_ff @(posedge clk) begin
        if (refill)
          head_data[c] <= slot[read_ptr];
      end

      assign head_old = 1'b0;
    end
  end

  assign spill_valid = head_valid[0];
  assign spill_data  = head_data[0];
  assign spill_route = head_route;
  assign flow_valid  = head_valid[1];
  assign flow_data   = head_data[1];

  // ---------------------------------------------------------------------------
  // Credit return and old-epoch flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      up_credit <= 2'b00;
      old_spill <= 1'b0;
    end else begin
      up_credit <= pop;
      old_spill <= |old_entry || g_class[0].head_old;
    end
  end

endmodule
