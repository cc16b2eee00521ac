// =============================================================================
// ctr_uplink_group.sv  --  round-robin pick into a holding register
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
  logic          any;
  logic          free;
  logic          load;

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

  assign any  = |in_valid;
  assign pick = any_after ? pick_after : pick_first;
  assign free = !out_valid || out_take;
  assign load = any && free;

  always_comb begin
    in_ready = '0;
    if (load)
      in_ready[pick] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      last_q    <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        last_q    <= pick;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= in_data[pick];
  end

endmodule
