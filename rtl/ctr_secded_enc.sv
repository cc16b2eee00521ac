// =============================================================================
// ctr_secded_enc.sv  --  SEC-DED encoder for the narrow word
// =============================================================================

module ctr_secded_enc
  import ctr_pkg::*;
(
  input  logic [NW_DATA_W-1:0] data,
  output logic [63:0]          word
);

  // ---------------------------------------------------------------------------
  // Code tables
  // ---------------------------------------------------------------------------
  // Data bits fill codeword positions 3 to 63 in order, skipping powers of two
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
  // Check bits
  // ---------------------------------------------------------------------------
  localparam logic [NW_DATA_W-1:0] CHECK_MASK [6] = '{check_mask(0), check_mask(1), check_mask(2),
                                                      check_mask(3), check_mask(4), check_mask(5)};

  logic [5:0] hamming;

  always_comb begin
    for (int k = 0; k < 6; k++)
      hamming[k] = ^(data & CHECK_MASK[k]);
  end

  // The overall parity is taken straight from the data bits whose position
  // has an even weight, so it does not wait for the check bits
  function automatic logic [NW_DATA_W-1:0] parity_mask();
    logic [NW_DATA_W-1:0] mask;
    logic [5:0]           position;
    for (int i = 0; i < NW_DATA_W; i++) begin
      position = data_position(i);
      mask[i]  = !(^position);
    end
    return mask;
  endfunction

  assign word[NW_DATA_W-1:0]   = data;
  assign word[62:NW_CHECK_LSB] = hamming;
  localparam logic [NW_DATA_W-1:0] PARITY_MASK = parity_mask();

  assign word[63]              = ^(data & PARITY_MASK);

endmodule
