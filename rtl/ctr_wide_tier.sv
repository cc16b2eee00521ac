// =============================================================================
// ctr_wide_tier.sv  --  one bank of a top wide tier
// =============================================================================

module ctr_wide_tier
  import ctr_pkg::*;
#(
  parameter int ADDR_W = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                init_done,

  // Spill adds into the copy of its parity
  input  logic                spill_valid,
  output logic                spill_ready,
  input  logic [ADDR_W-2:0]   spill_row,
  input  logic                spill_parity,
  input  logic [CB_W-1:0]     spill_counts,

  // Snapshot read and clear
  input  logic                snap_valid,
  output logic                snap_ready,
  input  logic [ADDR_W-1:0]   snap_addr,
  output logic                snap_rsp_valid,

  // Control access: 0 READ, 1 CLEAR, 2 RAW_WRITE
  input  logic                ctl_valid,
  output logic                ctl_ready,
  input  logic [1:0]          ctl_op,
  input  logic [ADDR_W-1:0]   ctl_addr,
  input  logic [TW_COUNT_W:0] ctl_wdata,
  output logic                ctl_rsp_valid,

  output logic [TW_COUNT_W:0] rsp_word,
  output logic [1:0]          pending
);

  localparam int ROWS   = 1 << ADDR_W;
  localparam int WORD_W = TW_COUNT_W + 1;

  localparam logic [1:0] OP_ADD   = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  localparam logic [1:0] SRC_SPILL = 2'd0;
  localparam logic [1:0] SRC_SNAP  = 2'd1;
  localparam logic [1:0] SRC_CTL   = 2'd2;

  logic gclk;

  // ---------------------------------------------------------------------------
  // Pipeline state
  // ---------------------------------------------------------------------------
  logic              s1_valid, s2_valid, s3_valid, s4_valid;
  logic [1:0]        s1_op, s2_op, s3_op, s4_op;
  logic [1:0]        s1_src, s2_src, s3_src;
  logic              s1_parity, s2_parity, s3_parity, s4_parity;
  logic [ADDR_W-1:0] s1_addr, s2_addr, s3_addr, s4_addr;
  logic [WORD_W-1:0] s1_operand, s3_operand;
  logic              s2_forward;

  logic [WORD_W-1:0] newest;
  logic [WORD_W-2:0] s4_field;
  logic [3:0]        s4_carry;
  logic              s4_add, s4_read, s4_write;
  logic [WORD_W-1:0] result_word;

  logic [ADDR_W-1:0] init_row;
  logic [255:0]      macro_rdata;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic active;

  assign active = rst
               || !init_done
               || s1_valid || s2_valid || s3_valid || s4_valid
               || snap_rsp_valid || ctl_rsp_valid
               || spill_valid || snap_valid || ctl_valid;

  ctr_clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Accept
  // ---------------------------------------------------------------------------
  // One op every two cycles: an op reads the macro in its first cycle and
  // writes it three cycles later, so a new op may not start while the last
  // one is in its first or third cycle.
  logic accept_ok;
  logic take_ctl;
  logic take_snap;
  logic take_spill;

  assign accept_ok   = init_done && !s1_valid && !s3_valid;
  assign ctl_ready   = accept_ok;
  assign snap_ready  = accept_ok && !ctl_valid;
  assign spill_ready = accept_ok && !ctl_valid && !snap_valid;

  assign take_ctl   = ctl_valid && ctl_ready;
  assign take_snap  = snap_valid && snap_ready;
  assign take_spill = spill_valid && spill_ready;

  logic [WORD_W-1:0] spill_word;

  assign spill_word = {1'b0,
                       8'b0,  spill_counts[CB_EGR_PKTS  +: CB_PKTS_W],
                       8'b0,  spill_counts[CB_EGR_BYTES +: CB_BYTES_W],
                       8'b0,  spill_counts[CB_ING_PKTS  +: CB_PKTS_W],
                       8'b0,  spill_counts[CB_ING_BYTES +: CB_BYTES_W]};

  always_ff @(posedge gclk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take_ctl || take_snap || take_spill;
  end

  // Stage 1 loads in every cycle that could take an op, whether or not one
  // is taken, to keep the inputs' valids off the enable of its 170 bits.
  // An op in stage 2 has already copied the operand when that happens.
  always_ff @(posedge gclk) begin
    if (accept_ok) begin
      if (ctl_valid) begin
        s1_src     <= SRC_CTL;
        s1_op      <= ctl_op == 2'd0 ? OP_READ : ctl_op == 2'd1 ? OP_CLEAR : OP_WRITE;
        s1_addr    <= ctl_addr;
        s1_operand <= ctl_wdata;
        s1_parity  <= ctl_addr[ADDR_W-1];
      end else if (snap_valid) begin
        s1_src     <= SRC_SNAP;
        s1_op      <= OP_CLEAR;
        s1_addr    <= snap_addr;
        s1_parity  <= snap_addr[ADDR_W-1];
      end else begin
        s1_src     <= SRC_SPILL;
        s1_op      <= OP_ADD;
        s1_addr    <= {spill_parity, spill_row};
        s1_operand <= spill_word;
        s1_parity  <= spill_parity;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  logic              macro_en;
  logic              macro_we;
  logic [ADDR_W-1:0] macro_addr;
  logic [255:0]      macro_wdata;

  assign macro_en    = !init_done || s1_valid || s4_valid;
  assign macro_we    = !init_done || s4_valid;
  assign macro_addr  = !init_done ? init_row : s4_valid ? s4_addr : s1_addr;
  assign macro_wdata = {{(256 - WORD_W){1'b0}}, result_word};

  if (ADDR_W == 8) begin : g_ram_256
    ctr_ram_256x256 u_ram (
      .clk   (gclk),
      .en    (macro_en),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else begin : g_ram_64
    ctr_ram_64x256 u_ram (
      .clk   (gclk),
      .en    (macro_en),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end

  // ---------------------------------------------------------------------------
  // Init after reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      if (init_row == ADDR_W'(ROWS - 1))
        init_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: newest word
  // ---------------------------------------------------------------------------
  // An op that follows another by two cycles reads its row before the
  // earlier op writes it. The match is found while the later op is in stage
  // 1, and in stage 2 the earlier op's result is taken straight from its
  // write data instead of the macro output.
  always_ff @(posedge gclk) begin
    if (s1_valid) begin
      s2_op      <= s1_op;
      s2_src     <= s1_src;
      s2_addr    <= s1_addr;
      s2_parity  <= s1_parity;
      s2_forward <= s3_valid && s3_addr == s1_addr;
    end
    if (s2_valid) begin
      s3_op      <= s2_op;
      s3_src     <= s2_src;
      s3_addr    <= s2_addr;
      s3_parity  <= s2_parity;
      s3_operand <= s1_operand;
      newest     <= s2_forward ? result_word : macro_rdata[WORD_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: add
  // ---------------------------------------------------------------------------
  // The operand register of stage 1 still holds this op's operand while it
  // is in stage 2, because the next op is taken no earlier than that cycle.
  // The op select of stage 4 is kept one-hot and cleared by reset, so the
  // macro's write data is zero during initialization without a gate of its
  // own.
  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_add   <= 1'b0;
      s4_read  <= 1'b0;
      s4_write <= 1'b0;
    end else if (s3_valid) begin
      s4_add   <= s3_op == OP_ADD;
      s4_read  <= s3_op == OP_READ;
      s4_write <= s3_op == OP_WRITE;
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      s4_op     <= s3_op;
      s4_addr   <= s3_addr;
      s4_parity <= s3_parity;
    end
  end

  // Each field is added as two halves. The upper half is summed both with
  // and without the lower half's carry, and stage 4 picks one by the
  // registered lower carry, so no stage holds a full-width carry chain.
  for (genvar field = 0; field < 4; field++) begin : g_add
    localparam int LSB   = field == 0 ? TW_ING_BYTES
                         : field == 1 ? TW_ING_PKTS
                         : field == 2 ? TW_EGR_BYTES
                         :              TW_EGR_PKTS;
    localparam int WIDTH = field == 0 || field == 2 ? TW_BYTES_W : TW_PKTS_W;
    localparam int LOW   = WIDTH / 2;
    localparam int HIGH  = WIDTH - LOW;

    logic [LOW-1:0] low_sum;
    logic           low_carry;
    logic [HIGH:0]  high_sum;
    logic [HIGH:0]  high_sum_carried;

    assign {low_carry, low_sum} = {1'b0, newest[LSB +: LOW]} + {1'b0, s3_operand[LSB +: LOW]};
    assign high_sum         = {1'b0, newest[LSB + LOW +: HIGH]} + {1'b0, s3_operand[LSB + LOW +: HIGH]};
    assign high_sum_carried = {1'b0, newest[LSB + LOW +: HIGH]} + {1'b0, s3_operand[LSB + LOW +: HIGH]}
                            + (HIGH + 1)'(1);

    logic             carry_in;
    logic             plain_over;
    logic             carried_over;
    logic [WIDTH-1:0] plain;
    logic [WIDTH-1:0] carried;

    always_ff @(posedge gclk) begin
      if (s3_valid) begin
        carry_in     <= low_carry;
        plain_over   <= high_sum[HIGH];
        carried_over <= high_sum_carried[HIGH];
        plain        <= {high_sum[HIGH-1:0], low_sum};
        carried      <= {high_sum_carried[HIGH-1:0], low_sum};
      end
    end

    assign s4_carry[field]        = carry_in ? carried_over : plain_over;
    assign s4_field[LSB +: WIDTH] = (carry_in ? carried : plain) | {WIDTH{s4_carry[field]}};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      snap_rsp_valid <= 1'b0;
      ctl_rsp_valid  <= 1'b0;
    end else begin
      snap_rsp_valid <= s3_valid && s3_src == SRC_SNAP;
      ctl_rsp_valid  <= s3_valid && s3_src == SRC_CTL;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: saturate, select and write
  // ---------------------------------------------------------------------------
  // Stage 4 also reads newest and the stage 3 operand, which the next op
  // overwrites only at the end of this cycle. The response word is newest
  // for the same reason, and is valid only with its response strobe.
  logic [WORD_W-1:0] saturated;

  assign saturated = {newest[TW_SAT_BIT] || |s4_carry, s4_field};

  assign result_word = saturated  & {WORD_W{s4_add}}
                     | newest     & {WORD_W{s4_read}}
                     | s3_operand & {WORD_W{s4_write}};

  assign rsp_word = newest;

  // ---------------------------------------------------------------------------
  // Spills in flight, by parity
  // ---------------------------------------------------------------------------
  always_comb begin
    pending = '0;
    if (s1_valid && s1_op == OP_ADD)
      pending[s1_parity] = 1'b1;
    if (s2_valid && s2_op == OP_ADD)
      pending[s2_parity] = 1'b1;
    if (s3_valid && s3_op == OP_ADD)
      pending[s3_parity] = 1'b1;
    if (s4_valid && s4_op == OP_ADD)
      pending[s4_parity] = 1'b1;
  end

endmodule
