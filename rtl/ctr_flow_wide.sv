// =============================================================================
// ctr_flow_wide.sv  --  slice wide flow-group tier
// =============================================================================

module ctr_flow_wide
  import ctr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Spills from the narrow flow banks, bank k into wide bank k
  input  logic [BANKS-1:0]         spill_valid,
  output logic [BANKS-1:0]         spill_ready,
  input  logic [BANKS-1:0][143:0]  spill_data,

  // Drain of the old copy
  input  logic                     drain_start,
  input  logic                     drain_parity,
  output logic                     drain_done,

  // Control
  input  logic                     ctl_valid,
  output logic                     ctl_ready,
  input  logic [1:0]               ctl_op,
  input  logic                     ctl_parity,
  input  logic [8:0]               ctl_index,
  input  logic [127:0]             ctl_wdata,
  output logic                     ctl_rsp_valid,
  output logic [127:0]             ctl_rsp_data,

  // Cleared value of a control clear, class 0
  output logic                     clear_valid,
  input  logic                     clear_ready,
  output logic [143:0]             clear_data,

  // FLOW records, class 1
  output logic [BANKS-1:0]         record_valid,
  input  logic [BANKS-1:0]         record_ready,
  output logic [BANKS-1:0][143:0]  record_data,

  output logic                     init_done,
  output logic [BANKS-1:0]         saturated
);

  localparam logic [2:0] OP_ADD   = 3'd0;
  localparam logic [2:0] OP_DRAIN = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_RAW   = 3'd4;

  // ---------------------------------------------------------------------------
  // Initialization and access phase
  // ---------------------------------------------------------------------------
  // Every bank reads in phase 0 and writes in phase 1, so a read-add-write
  // takes one port cycle of each.
  logic       init_active_q;
  logic [7:0] init_row_q;
  logic       phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active_q <= 1'b1;
      init_row_q    <= 8'd0;
      phase_q       <= 1'b0;
    end else begin
      phase_q <= !phase_q;
      if (init_active_q) begin
        init_row_q <= init_row_q + 8'd1;
        if (init_row_q == 8'hff)
          init_active_q <= 1'b0;
      end
    end
  end

  assign init_done = !init_active_q;

  // ---------------------------------------------------------------------------
  // Control request and cleared value
  // ---------------------------------------------------------------------------
  logic [BANK_BITS-1:0] ctl_bank;
  logic [6:0]           ctl_row;
  logic [2:0]           ctl_code;
  logic [BANKS-1:0]     ctl_issue;
  logic [BANKS-1:0]     rsp_valid;
  logic [BANKS-1:0][127:0] rsp_data;
  logic [BANKS-1:0]     clear_load;
  logic [BANKS-1:0][143:0] clear_word;
  logic                 clear_valid_q;

  assign ctl_bank = ctl_index[BANK_BITS-1:0];
  assign ctl_row  = 7'(ctl_index >> BANK_BITS);

  always_comb begin
    case (ctl_op)
      2'd1:    ctl_code = OP_CLEAR;
      2'd2:    ctl_code = OP_RAW;
      default: ctl_code = OP_READ;
    endcase
  end

  assign ctl_ready = |ctl_issue;

  always_ff @(posedge clk) begin
    if (rst)
      ctl_rsp_valid <= 1'b0;
    else
      ctl_rsp_valid <= |rsp_valid;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rsp_valid[bank])
        ctl_rsp_data <= rsp_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      clear_valid_q <= 1'b0;
    else if (|clear_load)
      clear_valid_q <= 1'b1;
    else if (clear_ready)
      clear_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (clear_load[bank])
        clear_data <= clear_word[bank];
    end
  end

  assign clear_valid = clear_valid_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0] drain_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Issue
    logic        issue_ctl;
    logic        issue_spill;
    logic        issue_drain;
    logic        issue;
    logic        drain_active_q;
    logic [6:0]  drain_row_q;
    logic        drain_parity_q;
    logic [1:0]  records_owed_q;
    logic [2:0]  issue_op;
    logic [7:0]  issue_row;
    logic [8:0]  issue_index;
    logic [127:0] issue_data;
    logic [8:0]  spill_index;
    logic        spill_seen_q;
    logic [7:0]  spill_row_q;

    assign spill_index = spill_data[bank][UP_INDEX_LSB +: 9];

    // Spill row taken early
    // The narrow bank's FIFO head reaches the macro address through its read
    // select, so the head's row is registered in phase 1 and a spill issues
    // in phase 0 only if it was seen then. The head cannot change in
    // between, because it leaves only on an issue.
    always_ff @(posedge clk) begin
      if (rst)
        spill_seen_q <= 1'b0;
      else if (phase_q)
        spill_seen_q <= spill_valid[bank];
    end

    always_ff @(posedge clk) begin
      if (phase_q)
        spill_row_q <= {spill_data[bank][UP_PARITY], 7'(spill_index >> BANK_BITS)};
    end

    assign issue_ctl   = !phase_q && !init_active_q && ctl_valid
                      && (ctl_bank == BANK_BITS'(bank))
                      && !((ctl_op == 2'd1) && clear_valid_q);
    assign issue_spill = !phase_q && !init_active_q && !issue_ctl
                      && spill_seen_q;
    assign issue_drain = !phase_q && !init_active_q && !issue_ctl
                      && !spill_seen_q && drain_active_q
                      && (records_owed_q != 2'd2);
    assign issue       = issue_ctl || issue_spill || issue_drain;

    assign ctl_issue[bank]   = issue_ctl;
    assign spill_ready[bank] = issue_spill;

    always_comb begin
      if (issue_ctl) begin
        issue_op    = ctl_code;
        issue_row   = {ctl_parity, ctl_row};
        issue_index = ctl_index;
        issue_data  = (ctl_code == OP_RAW) ? ctl_wdata : 128'd0;
      end else if (issue_spill) begin
        issue_op    = OP_ADD;
        issue_row   = spill_row_q;
        issue_index = spill_index;
        issue_data  = spill_data[bank][127:0];
      end else begin
        issue_op    = OP_DRAIN;
        issue_row   = {drain_parity_q, drain_row_q};
        issue_index = 9'({drain_row_q, BANK_BITS'(bank)});
        issue_data  = '0;
      end
    end

    // Drain sequence
    always_ff @(posedge clk) begin
      if (rst) begin
        drain_active_q <= 1'b0;
        drain_row_q    <= 7'd0;
      end else if (drain_start) begin
        drain_active_q <= 1'b1;
        drain_row_q    <= 7'd0;
      end else if (issue_drain) begin
        drain_row_q <= drain_row_q + 7'd1;
        if (drain_row_q == 7'(FLOW_ROWS - 1))
          drain_active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (drain_start)
        drain_parity_q <= drain_parity;
    end

    always_ff @(posedge clk) begin
      if (rst)
        records_owed_q <= 2'd0;
      else
        records_owed_q <= records_owed_q + 2'(issue_drain)
                        - 2'(record_valid[bank] && record_ready[bank]);
    end

    assign drain_busy[bank] = drain_active_q || (records_owed_q != 2'd0);

    // Pipeline clock gate
    logic s1_valid_q;
    logic s2_valid_q;
    logic s3_valid_q;
    logic gclk;

    ctr_clock_gate u_gate (
      .clk     (clk),
      .en      (s1_valid_q || s2_valid_q || s3_valid_q),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid_q <= 1'b0;
        s2_valid_q <= 1'b0;
        s3_valid_q <= 1'b0;
      end else begin
        s1_valid_q <= issue;
        s2_valid_q <= s1_valid_q;
        s3_valid_q <= s2_valid_q;
      end
    end

    // Stage 1: read issued
    // These registers stay on the free clock, so the gate enable comes from
    // valid flops alone and not from the issue choice.
    logic [2:0]   s1_op_q;
    logic [7:0]   s1_row_q;
    logic [8:0]   s1_index_q;
    logic [127:0] s1_data_q;

    always_ff @(posedge clk) begin
      if (issue) begin
        s1_op_q    <= issue_op;
        s1_row_q   <= issue_row;
        s1_index_q <= issue_index;
        s1_data_q  <= issue_data;
      end
    end

    // Stage 2: newest word registered
    // The op two cycles ahead writes one cycle after this op's read, and its
    // result is in stage 3 while this op's read data arrives, so the rows
    // are matched and the newest word chosen before the register. A raw
    // write adds its word to zero. Other ops carry a zero delta, so the sum
    // is the stored value.
    logic [2:0]   s2_op_q;
    logic [7:0]   s2_row_q;
    logic [8:0]   s2_index_q;
    logic [127:0] s2_data_q;
    logic [127:0] base_q;
    logic [127:0] rdata;
    logic [127:0] result;
    logic         forward;
    logic [2:0]   s3_op_q;
    logic [7:0]   s3_row_q;
    logic [8:0]   s3_index_q;

    assign forward = s3_valid_q && (s3_row_q == s1_row_q);

    always_ff @(posedge gclk) begin
      if (s1_valid_q) begin
        s2_op_q    <= s1_op_q;
        s2_row_q   <= s1_row_q;
        s2_index_q <= s1_index_q;
        s2_data_q  <= s1_data_q;
        if (s1_op_q == OP_RAW)
          base_q <= '0;
        else if (forward)
          base_q <= result;
        else
          base_q <= rdata;
      end
    end

    // Stage 2 work: add
    logic [127:0] sum;
    logic [3:0]   carry;

    for (genvar field = 0; field < 4; field++) begin : g_field
      localparam int LSB   = (field == 0) ? CB_ING_BYTES : (field == 1) ? CB_ING_PKTS
                           : (field == 2) ? CB_EGR_BYTES : CB_EGR_PKTS;
      localparam int WIDTH = (field == 0 || field == 2) ? CB_BYTES_W : CB_PKTS_W;
      logic [WIDTH:0] total;

      assign total = {1'b0, base_q[LSB +: WIDTH]} + {1'b0, s2_data_q[LSB +: WIDTH]};
      assign sum[LSB +: WIDTH] = total[WIDTH-1:0];
      assign carry[field]      = total[WIDTH];
    end

    // Stage 3: saturate and write
    logic [127:0] s3_sum_q;
    logic [3:0]   s3_carry_q;
    logic         s3_write;
    logic         record_sat;

    always_ff @(posedge gclk) begin
      if (s2_valid_q) begin
        s3_op_q    <= s2_op_q;
        s3_row_q   <= s2_row_q;
        s3_index_q <= s2_index_q;
        s3_sum_q   <= sum;
        s3_carry_q <= carry;
      end
    end

    always_comb begin
      result = s3_sum_q;
      if (s3_carry_q[0])
        result[CB_ING_BYTES +: CB_BYTES_W] = '1;
      if (s3_carry_q[1])
        result[CB_ING_PKTS +: CB_PKTS_W] = '1;
      if (s3_carry_q[2])
        result[CB_EGR_BYTES +: CB_BYTES_W] = '1;
      if (s3_carry_q[3])
        result[CB_EGR_PKTS +: CB_PKTS_W] = '1;
      if (s3_op_q == OP_DRAIN || s3_op_q == OP_CLEAR)
        result = '0;
    end

    assign s3_write = s3_valid_q && (s3_op_q != OP_READ);

    ctr_ram_256x128 u_ram (
      .clk   (clk),
      .en    (init_active_q || issue || s3_write),
      .we    (init_active_q || s3_write),
      .addr  (init_active_q ? init_row_q : (s3_write ? s3_row_q : issue_row)),
      .wdata (init_active_q ? 128'd0 : result),
      .rdata (rdata)
    );

    // Saturation
    always_ff @(posedge clk) begin
      if (rst)
        saturated[bank] <= 1'b0;
      else
        saturated[bank] <= s3_valid_q && (s3_op_q == OP_ADD) && (|s3_carry_q);
    end

    assign record_sat = (&s3_sum_q[CB_ING_BYTES +: CB_BYTES_W]) || (&s3_sum_q[CB_ING_PKTS +: CB_PKTS_W])
                     || (&s3_sum_q[CB_EGR_BYTES +: CB_BYTES_W]) || (&s3_sum_q[CB_EGR_PKTS +: CB_PKTS_W]);

    // Control response and cleared value
    assign rsp_valid[bank]  = s3_valid_q && (s3_op_q inside {OP_READ, OP_CLEAR, OP_RAW});
    assign rsp_data[bank]   = (s3_op_q == OP_RAW) ? 128'd0 : s3_sum_q;
    assign clear_load[bank] = s3_valid_q && (s3_op_q == OP_CLEAR);

    always_comb begin
      clear_word[bank]                      = '0;
      clear_word[bank][127:0]               = s3_sum_q;
      clear_word[bank][UP_INDEX_LSB +: 9]   = s3_index_q;
      clear_word[bank][UP_LEVEL_LSB +: 2]   = LVL_FLOW;
      clear_word[bank][UP_PARITY]           = s3_row_q[7];
      clear_word[bank][UP_CLEARED]          = 1'b1;
      clear_word[bank][UP_TYPE_LSB +: 2]    = UP_SPILL;
    end

    // FLOW record queue
    logic [143:0] record_q [2];
    logic [1:0]   record_full_q;
    logic         record_head_q;
    logic         record_tail_q;
    logic         record_load;
    logic         record_pop;
    logic [143:0] record_word;

    assign record_load = s3_valid_q && (s3_op_q == OP_DRAIN);
    assign record_pop  = record_valid[bank] && record_ready[bank];

    always_comb begin
      record_word                      = '0;
      record_word[127:0]               = s3_sum_q;
      record_word[UP_INDEX_LSB +: 9]   = s3_index_q;
      record_word[UP_LEVEL_LSB +: 2]   = LVL_FLOW;
      record_word[UP_PARITY]           = s3_row_q[7];
      record_word[UP_SATURATED]        = record_sat;
      record_word[UP_TYPE_LSB +: 2]    = UP_FLOW;
    end

    always_ff @(posedge clk) begin
      if (record_load)
        record_q[record_tail_q] <= record_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        record_full_q <= 2'b00;
        record_head_q <= 1'b0;
        record_tail_q <= 1'b0;
      end else begin
        if (record_load) begin
          record_full_q[record_tail_q] <= 1'b1;
          record_tail_q                <= !record_tail_q;
        end
        if (record_pop) begin
          record_full_q[record_head_q] <= 1'b0;
          record_head_q                <= !record_head_q;
        end
      end
    end

    assign record_valid[bank] = record_full_q[record_head_q];
    assign record_data[bank]  = record_q[record_head_q];
  end

  // ---------------------------------------------------------------------------
  // Drain completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      drain_done <= 1'b1;
    else if (drain_start)
      drain_done <= 1'b0;
    else
      drain_done <= !(|drain_busy);
  end

endmodule
