// =============================================================================
// ctr_secded_dec.sv  --  SEC-DED decoder and corrector for the narrow word
// =============================================================================

module ctr_secded_dec
  import ctr_pkg::*;
(
  input  logic [63:0]          word,
  output logic [NW_DATA_W-1:0] data,
  output logic                 single,
  output logic                 double
);

  // ---------------------------------------------------------------------------
  // Code tables
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] data_position(input int bit_index);
    int position;
    int count;
    position = 0;
    count    = -1;
    for (int candidate = 1; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        count++;
        if (count == bit_index)
          position = candidate;
      end
    end
    return position[5:0];
  endfunction

  function automatic logic [NW_DATA_W-1:0] check_mask(input int check_index);
    logic [NW_DATA_W-1:0] mask;
    logic [5:0]           position;
    for (int i = 0; i < NW_DATA_W; i++) begin
      position = data_position(i);
      mask[i]  = position[check_index];
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome and overall parity
  // ---------------------------------------------------------------------------
  localparam logic [NW_DATA_W-1:0] CHECK_MASK [6] = '{check_mask(0), check_mask(1), check_mask(2),
                                                      check_mask(3), check_mask(4), check_mask(5)};

  function automatic logic [NW_DATA_W-1:0][5:0] all_positions();
    logic [NW_DATA_W-1:0][5:0] positions;
    for (int i = 0; i < NW_DATA_W; i++)
      positions[i] = data_position(i);
    return positions;
  endfunction

  localparam logic [NW_DATA_W-1:0][5:0] POSITION = all_positions();

  logic [NW_DATA_W-1:0] stored;
  logic [5:0]           syndrome;
  logic                 parity;

  assign stored = word[NW_DATA_W-1:0];

  always_comb begin
    for (int k = 0; k < 6; k++)
      syndrome[k] = word[NW_CHECK_LSB + k] ^ (^(stored & CHECK_MASK[k]));
  end

  assign parity = ^word;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  // An odd parity with a syndrome that names no data position is an error in
  // a check bit, so the data passes unchanged.
  always_comb begin
    for (int i = 0; i < NW_DATA_W; i++)
      data[i] = stored[i] ^ (parity && syndrome == POSITION[i]);
  end

  assign single = parity;
  assign double = !parity && syndrome != 6'd0;

endmodule
