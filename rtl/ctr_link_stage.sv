// =============================================================================
// ctr_link_stage.sv  --  one register stage of an up link
// =============================================================================

module ctr_link_stage
  import ctr_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            up_valid_in,
  input  logic [UP_W-1:0] up_data_in,
  output logic            up_valid_out,
  output logic [UP_W-1:0] up_data_out,

  input  logic [1:0]      credit_in,
  output logic [1:0]      credit_out
);

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid_out <= 1'b0;
      credit_out   <= 2'b00;
    end else begin
      up_valid_out <= up_valid_in;
      credit_out   <= credit_in;
    end
  end

  // The data loads in every cycle, so the slice's up_valid drives only the
  // valid flop. The receiver pushes a message only with its valid.
  always_ff @(posedge clk)
    up_data_out <= up_data_in;

endmodule
