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
  // every reset directly and the synchronizer flops can join a chain.
  assign rst_out = scan_mode ? !rst_n_in : !release_n[1];

endmodule
