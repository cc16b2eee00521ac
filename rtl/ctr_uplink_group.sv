// =============================================================================
// ctr_uplink_group.sv  --  round-robin pick into two holding entries
// =============================================================================

module ctr_uplink_group #(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N-1:0]         in_valid,
  output logic [N-1:0]         in_ready,
  input  logic [N-1:0][143:0]  in_data,
  output logic                 out_valid,
  output logic [143:0]         out_data,
  input  logic                 out_take
);

  localparam int IW = (N > 1) ? $clog2(N) : 1;

  logic [IW-1:0] last_q;
  logic [IW-1:0] pick;
  logic [IW-1:0] pick_after;
  logic [IW-1:0] pick_first;
  logic          any_after;
  logic          load;
  logic          take;
  logic [143:0]  entry_q [2];
  logic [1:0]    full_q;
  logic          head_q;
  logic          tail_q;

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------
  always_comb begin
    pick_after = '0;
    pick_first = '0;
    any_after  = 1'b0;
    for (int source = N - 1; source >= 0; source--) begin
      if (in_valid[source] && (IW'(source) > last_q)) begin
        pick_after = IW'(source);
        any_after  = 1'b1;
      end
      if (in_valid[source])
        pick_first = IW'(source);
    end
  end

  // A source is taken only while an entry is free at the start of the cycle,
  // so its ready does not wait for the link's own choice.
  assign pick = any_after ? pick_after : pick_first;
  assign load = (|in_valid) && !(&full_q);
  assign take = out_take && out_valid;

  always_comb begin
    in_ready = '0;
    if (load)
      in_ready[pick] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Two holding entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 2'b00;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      last_q <= '0;
    end else begin
      if (load) begin
        full_q[tail_q] <= 1'b1;
        tail_q         <= !tail_q;
        last_q         <= pick;
      end
      if (take) begin
        full_q[head_q] <= 1'b0;
        head_q         <= !head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      entry_q[tail_q] <= in_data[pick];
  end

  assign out_valid = full_q[head_q];
  assign out_data  = entry_q[head_q];

endmodule
