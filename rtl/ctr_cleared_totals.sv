// =============================================================================
// ctr_cleared_totals.sv  --  cleared totals per level and parity
// =============================================================================

module ctr_cleared_totals
  import ctr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Cleared spills from the slices, count block layout
  input  logic                spill_valid,
  output logic                spill_ready,
  input  logic [1:0]          spill_level,
  input  logic                spill_parity,
  input  logic [CB_W-1:0]     spill_counts,

  // Cleared top tier words from control
  input  logic                word_valid,
  output logic                word_ready,
  input  logic [1:0]          word_level,
  input  logic                word_parity,
  input  logic [TW_COUNT_W:0] word_value,

  // Snapshot read and clear
  input  logic                read_valid,
  input  logic [1:0]          read_level,
  input  logic                read_parity,
  output logic [TW_COUNT_W:0] read_word,
  output logic                busy
);

  localparam int WORD_W = TW_COUNT_W + 1;

  logic [WORD_W-1:0] total [8];

  logic              a_valid;
  logic [2:0]        a_select;
  logic [WORD_W-1:0] a_value;

  logic              b_valid;
  logic [2:0]        b_select;
  logic [WORD_W-1:0] b_value;
  logic [WORD_W-1:0] b_total;

  logic              read_pending;
  logic [2:0]        read_select;

  // ---------------------------------------------------------------------------
  // Read request stage
  // ---------------------------------------------------------------------------
  // The snapshot's request is registered before it selects a total, because
  // it leaves a flop on the snapshot's gated clock, which arrives late.
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      read_select <= {read_level, read_parity};
  end

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  // A new add is taken only while stage A is empty, so stage A never reads a
  // total that stage B is about to write.
  assign word_ready  = !a_valid;
  assign spill_ready = !a_valid && !word_valid;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= word_valid && word_ready || spill_valid && spill_ready;
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      a_select <= {word_level, word_parity};
      a_value  <= word_value;
    end else if (spill_valid && spill_ready) begin
      a_select <= {spill_level, spill_parity};
      a_value  <= {1'b0,
                   8'b0, spill_counts[CB_EGR_PKTS  +: CB_PKTS_W],
                   8'b0, spill_counts[CB_EGR_BYTES +: CB_BYTES_W],
                   8'b0, spill_counts[CB_ING_PKTS  +: CB_PKTS_W],
                   8'b0, spill_counts[CB_ING_BYTES +: CB_BYTES_W]};
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  // A snapshot read may clear the total that stage A reads in the same
  // cycle, so stage A then takes zero to avoid counting the value twice.
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_select <= a_select;
      b_value  <= a_value;
      if (read_pending && read_select == a_select)
        b_total <= '0;
      else
        b_total <= total[a_select];
    end
  end

  // ---------------------------------------------------------------------------
  // Saturating add
  // ---------------------------------------------------------------------------
  logic [WORD_W-1:0] added;
  logic [3:0]        carry;

  always_comb begin
    logic [TW_BYTES_W:0] bytes_sum;
    logic [TW_PKTS_W:0]  pkts_sum;

    added = '0;

    bytes_sum = {1'b0, b_total[TW_ING_BYTES +: TW_BYTES_W]} + {1'b0, b_value[TW_ING_BYTES +: TW_BYTES_W]};
    carry[0]  = bytes_sum[TW_BYTES_W];
    added[TW_ING_BYTES +: TW_BYTES_W] = carry[0] ? '1 : bytes_sum[TW_BYTES_W-1:0];

    pkts_sum  = {1'b0, b_total[TW_ING_PKTS +: TW_PKTS_W]} + {1'b0, b_value[TW_ING_PKTS +: TW_PKTS_W]};
    carry[1]  = pkts_sum[TW_PKTS_W];
    added[TW_ING_PKTS +: TW_PKTS_W] = carry[1] ? '1 : pkts_sum[TW_PKTS_W-1:0];

    bytes_sum = {1'b0, b_total[TW_EGR_BYTES +: TW_BYTES_W]} + {1'b0, b_value[TW_EGR_BYTES +: TW_BYTES_W]};
    carry[2]  = bytes_sum[TW_BYTES_W];
    added[TW_EGR_BYTES +: TW_BYTES_W] = carry[2] ? '1 : bytes_sum[TW_BYTES_W-1:0];

    pkts_sum  = {1'b0, b_total[TW_EGR_PKTS +: TW_PKTS_W]} + {1'b0, b_value[TW_EGR_PKTS +: TW_PKTS_W]};
    carry[3]  = pkts_sum[TW_PKTS_W];
    added[TW_EGR_PKTS +: TW_PKTS_W] = carry[3] ? '1 : pkts_sum[TW_PKTS_W-1:0];

    added[TW_SAT_BIT] = b_total[TW_SAT_BIT] || b_value[TW_SAT_BIT] || |carry;
  end

  // ---------------------------------------------------------------------------
  // Totals
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++)
        total[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (b_valid && b_select == 3'(i))
          total[i] <= added;
        else if (read_pending && read_select == 3'(i))
          total[i] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_word <= total[read_select];
  end

  assign busy = a_valid || b_valid || word_valid || spill_valid;

endmodule
