// =============================================================================
// ctr_spill_merge.sv  --  spill routing from four slices to the tiers
// =============================================================================

module ctr_spill_merge
  import ctr_pkg::*;
#(
  localparam int VF_DEST      = 0,
  localparam int TENANT_DEST  = TOP_VF_BANKS,
  localparam int PC_DEST      = TOP_VF_BANKS + TOP_TENANT_BANKS,
  localparam int CLEARED_DEST = PC_DEST + 1,
  localparam int DESTS        = CLEARED_DEST + 1
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [SLICES-1:0]            head_valid,
  input  logic [SLICES-1:0][UP_W-1:0]  head_data,
  input  logic [SLICES-1:0][DESTS:0]   head_route,
  output logic [SLICES-1:0]            head_ready,

  // One register per destination: VF banks, tenant banks, port class, cleared
  output logic [DESTS-1:0]             dest_valid,
  input  logic [DESTS-1:0]             dest_ready,
  output logic [DESTS-1:0][6:0]        dest_row,
  output logic [DESTS-1:0]             dest_parity,
  output logic [DESTS-1:0][1:0]        dest_level,
  output logic [DESTS-1:0][CB_W-1:0]   dest_counts,

  output logic [SLICES-1:0]            done_valid,
  output logic [SLICES-1:0]            done_parity,

  input  logic                         old_parity,
  output logic                         old_spill
);

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][DESTS-1:0] wants;
  logic [SLICES-1:0][6:0]       head_row;
  logic [SLICES-1:0]            head_done;
  logic [SLICES-1:0]            head_drop;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] level;
      logic [8:0] index;

      level = head_data[s][UP_LEVEL_LSB +: 2];
      index = head_data[s][UP_INDEX_LSB +: 9];

      wants[s]     = head_route[s][DESTS-1:0] & {DESTS{head_valid[s]}};
      head_done[s] = head_valid[s] && head_route[s][DESTS];
      head_drop[s] = head_valid[s] && !(|head_route[s]);

      if (level == LVL_VF)
        head_row[s] = 7'(index / TOP_VF_BANKS);
      else if (level == LVL_TENANT)
        head_row[s] = 7'(index / TOP_TENANT_BANKS);
      else
        head_row[s] = 7'({2'(s), index[2:0]});
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant per destination
  // ---------------------------------------------------------------------------
  // A destination register takes a new spill only when empty, which limits
  // each one to a spill every two cycles, the rate of a tier bank.
  logic [DESTS-1:0][SLICES-1:0] choice;
  logic [DESTS-1:0][SLICES-1:0] grant;
  logic [DESTS-1:0][1:0]        turn;
  logic [DESTS-1:0]             load;

  function automatic logic [SLICES-1:0] pick(input logic [SLICES-1:0] requests,
                                              input logic [1:0]        first);
    logic [SLICES-1:0] chosen;
    chosen = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      logic [1:0] slice;
      slice = first + 2'(k);
      if (requests[slice]) begin
        chosen        = '0;
        chosen[slice] = 1'b1;
      end
    end
    return chosen;
  endfunction

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      logic [SLICES-1:0] requests;
      for (int s = 0; s < SLICES; s++)
        requests[s] = wants[s][d];
      choice[d] = pick(requests, turn[d]);
      grant[d]  = dest_valid[d] ? '0 : choice[d];
      load[d]  = |grant[d];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_ready[s] = head_done[s] || head_drop[s];
      for (int d = 0; d < DESTS; d++)
        head_ready[s] = head_ready[s] || grant[d][s];
    end
  end

  // ---------------------------------------------------------------------------
  // Destination registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dest_valid <= '0;
      turn       <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        if (load[d]) begin
          dest_valid[d] <= 1'b1;
          for (int s = 0; s < SLICES; s++) begin
            if (grant[d][s])
              turn[d] <= 2'(s + 1);
          end
        end else if (dest_ready[d]) begin
          dest_valid[d] <= 1'b0;
        end
      end
    end
  end

  // An empty destination register loads the chosen head, or zero when
  // nothing is chosen, so only the data select and not the enable waits
  // for the round-robin choice.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESTS; d++) begin
      if (!dest_valid[d]) begin
        dest_row[d]    <= '0;
        dest_parity[d] <= 1'b0;
        dest_level[d]  <= '0;
        dest_counts[d] <= '0;
        for (int s = 0; s < SLICES; s++) begin
          if (choice[d][s]) begin
            dest_row[d]    <= head_row[s];
            dest_parity[d] <= head_data[s][UP_PARITY];
            dest_level[d]  <= head_data[s][UP_LEVEL_LSB +: 2];
            dest_counts[d] <= head_data[s][CB_W-1:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DONE markers and old-epoch flag
  // ---------------------------------------------------------------------------
  logic [DESTS-1:0] old_dest;

  for (genvar d = 0; d < DESTS; d++) begin : g_old
    assign old_dest[d] = dest_valid[d] && dest_parity[d] == old_parity;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
      old_spill  <= 1'b0;
    end else begin
      done_valid <= head_done;
      old_spill  <= |old_dest;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (head_done[s])
        done_parity[s] <= head_data[s][UP_PARITY];
    end
  end

endmodule
