// =============================================================================
// fakeram7_64x256.v  --  behavioural model of the 64 x 256 single-port RAM
// =============================================================================

module fakeram7_64x256 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [5:0]     addr_in,
  input  wire [255:0]   wd_in,
  output reg  [255:0]   rd_out
);

  reg [255:0] mem [0:63];

  // Read before write
  // A write replaces the row, and rd_out gives the row as it was before.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
