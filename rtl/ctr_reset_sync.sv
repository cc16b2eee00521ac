// =============================================================================
// ctr_reset_sync.sv  --  reset synchronizer, asynchronous assert
// =============================================================================

module ctr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic [1:0] release_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_n <= 2'b00;
    else
      release_n <= {release_n[0], 1'b1};
  end

  // Scan bypass
  // In scan mode the raw reset drives the output, so the tester controls
  // every reset directly and the synchronizer flops can join a chain. The
  // raw reset reaches the bypass through one kit gate of its own, which
  // scan_mode closes: with scan_mode at 0 the gate's output is constant, so
  // no path leads from the reset pin past this synchronizer in functional
  // operation. Written as logic, the bypass was merged into the gates of
  // the reset tree, where the reset pin kept paths to every flop.
  logic scan_mode_n;
  logic bypass;

  assign scan_mode_n = !scan_mode;

  // bypass = scan_mode && !rst_n_in
  NOR2x1_ASAP7_75t_R u_bypass (
    .A (rst_n_in),
    .B (scan_mode_n),
    .Y (bypass)
  );

  assign rst_out = bypass || (scan_mode_n && !release_n[1]);

endmodule
