// =============================================================================
// ctr_narrow_bank.sv  --  narrow counter bank, read-add-write pipeline
// =============================================================================

module ctr_narrow_bank
  import ctr_pkg::*;
#(
  parameter int ROWS  = 128,
  parameter int LEVEL = 0,
  parameter int BANK  = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cur_parity,
  input  logic         push0_valid,
  input  logic [6:0]   push0_row,
  input  logic         push0_stamp,
  input  logic [14:0]  push0_ing,
  input  logic [14:0]  push0_egr,
  input  logic         push1_valid,
  input  logic [6:0]   push1_row,
  input  logic         push1_stamp,
  input  logic [14:0]  push1_ing,
  input  logic [14:0]  push1_egr,
  output logic         room2,
  input  logic         sweep_start,
  output logic         sweep_done,
  output logic         old_pending,
  output logic         init_done,
  input  logic         ctl_valid,
  output logic         ctl_ready,
  input  logic [1:0]   ctl_op,
  input  logic [6:0]   ctl_row,
  input  logic [63:0]  ctl_wdata,
  output logic         ctl_rsp_valid,
  output logic [63:0]  ctl_rsp_data,
  output logic [1:0]   ctl_rsp_status,
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [143:0] spill_data,
  output logic         err_single,
  output logic         err_double,
  output logic [6:0]   err_row
);

  localparam int ROW_W       = $clog2(ROWS);
  localparam int QUEUE_DEPTH = 12;
  localparam int SPILL_DEPTH = 6;

  // Queue entry: row, stamp, ingress and egress deltas ({pkt, bytes})
  localparam int QE_W     = ROW_W + 31;
  localparam int QE_STAMP = 30;

  // Spill entry: cleared, parity, row, and four counts wide enough for an
  // overflowing sum
  localparam int SC_W      = 2 * (NW_BYTES_W + 1) + 2 * (NW_PKTS_W + 1);
  localparam int SE_W      = SC_W + ROW_W + 2;
  localparam int SE_PARITY = SE_W - 2;

  localparam logic [2:0] OP_UPDATE = 3'd0;
  localparam logic [2:0] OP_SWEEP  = 3'd1;
  localparam logic [2:0] OP_INIT   = 3'd2;
  localparam logic [2:0] OP_READ   = 3'd3;
  localparam logic [2:0] OP_CLEAR  = 3'd4;
  localparam logic [2:0] OP_RAW    = 3'd5;

  localparam logic [1:0] SPILL_SUM     = 2'd0;
  localparam logic [1:0] SPILL_CURRENT = 2'd1;
  localparam logic [1:0] SPILL_DELTA   = 2'd2;

  // Cycles without issue after a raw write, so that the next access to any
  // row reads the raw word from the macro and decodes it
  localparam logic [2:0] RAW_GAP = 3'd4;

  // Epoch parity, registered here to take the slice-wide net off the stage 4
  // paths. The extra cycle is hidden, because a new-stamped update needs more
  // than one cycle from the slice inputs to stage 4.
  logic parity;

  always_ff @(posedge clk) begin
    if (rst)
      parity <= 1'b0;
    else
      parity <= cur_parity;
  end

  // ===========================================================================
  // Update queue
  // ===========================================================================
  logic [QE_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [QE_W-1:0] queue_next  [QUEUE_DEPTH];
  logic [3:0]      queue_count;
  logic [3:0]      queue_count_next;
  logic [QE_W-1:0] push0_entry;
  logic [QE_W-1:0] push1_entry;
  logic [QE_W-1:0] first_push;
  logic [1:0]      push_count;
  logic            queue_pop;

  assign push0_entry = {push0_row[ROW_W-1:0], push0_stamp, push0_ing, push0_egr};
  assign push1_entry = {push1_row[ROW_W-1:0], push1_stamp, push1_ing, push1_egr};
  assign first_push  = push0_valid ? push0_entry : push1_entry;
  assign push_count  = 2'(push0_valid) + 2'(push1_valid);

  // The head stays in entry 0, so the read address comes from a flop.
  // Entry positions are decoded from the count before the pop is known.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop ? 4'(i + 1) < queue_count : 4'(i) < queue_count)
        queue_next[i] = (queue_pop && i < QUEUE_DEPTH - 1) ? queue_entry[(i + 1) % QUEUE_DEPTH] : queue_entry[i];
      else if (queue_pop ? 4'(i + 1) == queue_count : 4'(i) == queue_count)
        queue_next[i] = first_push;
      else
        queue_next[i] = push1_entry;
    end
  end

  always_comb begin
    case ({push_count, queue_pop})
      3'b000:  queue_count_next = queue_count;
      3'b001:  queue_count_next = queue_count - 4'd1;
      3'b010:  queue_count_next = queue_count + 4'd1;
      3'b011:  queue_count_next = queue_count;
      3'b100:  queue_count_next = queue_count + 4'd2;
      3'b101:  queue_count_next = queue_count + 4'd1;
      default: queue_count_next = queue_count;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_entry[i] <= queue_next[i];
  end

  // Steering registers its pushes, so two more cycles of pushes (four
  // entries) may be on their way when room2 falls. Room2 keeps four entries
  // free after this cycle, whatever the issue rate.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
      room2       <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      room2       <= queue_count_next <= 4'(QUEUE_DEPTH - 4);
    end
  end

  // Queue bound
  always_ff @(posedge clk) begin
    if (!rst)
      assert (queue_count_next <= 4'(QUEUE_DEPTH))
        else $error("update queue overflow");
  end

  // Head fields
  logic [ROW_W-1:0] head_row;
  logic             head_stamp;
  logic [14:0]      head_ing;
  logic [14:0]      head_egr;

  assign {head_row, head_stamp, head_ing, head_egr} = queue_entry[0];

  // ===========================================================================
  // Init, sweep and control state
  // ===========================================================================
  logic             init_active;
  logic [ROW_W-1:0] init_row;
  logic             sweep_active;
  logic             sweep_issued_all;
  logic [ROW_W-1:0] sweep_row;
  logic             ctl_busy;
  logic             ctl_waiting;
  logic [2:0]       ctl_kind;
  logic [ROW_W-1:0] ctl_row_q;
  logic [63:0]      ctl_wdata_q;
  logic [1:0]       yield_count;
  logic [2:0]       gap_count;
  logic [2:0]       reserved_count;

  assign ctl_ready  = !ctl_busy && init_done;
  assign sweep_done = !sweep_active;

  // ===========================================================================
  // Stage 1: issue
  // ===========================================================================
  logic             side_sweep;
  logic             side_avail;
  logic             queue_avail;
  logic             pick_side;
  logic             issue;
  logic             issue_side;
  logic [2:0]       issue_op;
  logic [ROW_W-1:0] issue_row;
  logic             issue_spills;
  logic             issue_possible;

  assign side_sweep  = sweep_active && !sweep_issued_all;
  assign side_avail  = ctl_waiting || side_sweep;
  assign queue_avail = queue_count != 4'd0;
  assign pick_side   = side_avail && (!queue_avail || yield_count == 2'd3);

  always_comb begin
    issue_op     = OP_UPDATE;
    issue_row    = head_row;
    issue_spills = 1'b1;
    if (init_active) begin
      issue_op  = OP_INIT;
      issue_row = init_row;
    end else if (pick_side && ctl_waiting) begin
      issue_op  = ctl_kind;
      issue_row = ctl_row_q;
    end else if (pick_side) begin
      issue_op  = OP_SWEEP;
      issue_row = sweep_row;
    end
    if (issue_op == OP_INIT || issue_op == OP_READ || issue_op == OP_RAW)
      issue_spills = 1'b0;
  end

  // Every op that may spill holds a spill FIFO slot from issue to stage 4,
  // so the FIFO can never overflow while the up link is stalled
  always_comb begin
    issue = 1'b0;
    if (gap_count == 3'd0) begin
      if (init_active)
        issue = 1'b1;
      else if (pick_side || queue_avail)
        issue = !issue_spills || reserved_count < 3'(SPILL_DEPTH);
    end
  end

  assign issue_side = issue && !init_active && pick_side;
  assign queue_pop  = issue && !init_active && !pick_side;

  assign issue_possible = init_active || queue_avail || side_avail;

  // Read port
  logic [63:0] macro_rdata;
  logic        macro_ren;

  assign macro_ren = issue && issue_op != OP_INIT && issue_op != OP_RAW;

  // Init sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row    <= '0;
      init_done   <= 1'b0;
    end else if (issue && init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == ROW_W'(ROWS - 1)) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // Slot sharing
  // After three queue ops with a side op waiting, the next slot is the side
  // op's, so a busy queue cannot starve a sweep or a control access.
  always_ff @(posedge clk) begin
    if (rst)
      yield_count <= 2'd0;
    else if (issue_side)
      yield_count <= 2'd0;
    else if (queue_pop && side_avail && yield_count != 2'd3)
      yield_count <= yield_count + 2'd1;
  end

  // Raw write gap
  always_ff @(posedge clk) begin
    if (rst)
      gap_count <= 3'd0;
    else if (issue && issue_op == OP_RAW)
      gap_count <= RAW_GAP;
    else if (gap_count != 3'd0)
      gap_count <= gap_count - 3'd1;
  end

  // Control request
  always_ff @(posedge clk) begin
    if (ctl_valid && ctl_ready) begin
      ctl_row_q   <= ctl_row[ROW_W-1:0];
      ctl_wdata_q <= ctl_wdata;
      if (ctl_op == 2'd1)
        ctl_kind <= OP_CLEAR;
      else if (ctl_op == 2'd2)
        ctl_kind <= OP_RAW;
      else
        ctl_kind <= OP_READ;
    end
  end

  // ===========================================================================
  // Pipeline registers
  // ===========================================================================
  // Valid bits run on the free clock. Data registers sit behind the gate,
  // which opens while an op may issue or any stage or history entry is valid.
  logic pipe_clk;
  logic pipe_enable;

  logic             s2_valid;
  logic [2:0]       s2_op;
  logic [ROW_W-1:0] s2_row;
  logic             s2_stamp;
  logic [14:0]      s2_ing;
  logic [14:0]      s2_egr;

  logic             s3_valid;
  logic             s3_near;
  logic             s3_near_tag;
  logic             s3_hit_s5;
  logic             s3_hit_hist0;
  logic             s3_hit_hist1;
  logic [2:0]       s3_op;
  logic [ROW_W-1:0] s3_row;
  logic             s3_stamp;
  logic [14:0]      s3_ing;
  logic [14:0]      s3_egr;
  logic [63:0]      s3_rdata;

  logic                 s4_valid;
  logic [2:0]           s4_op;
  logic [ROW_W-1:0]     s4_row;
  logic                 s4_stamp;
  logic [14:0]          s4_ing;
  logic [14:0]          s4_egr;
  logic [NW_DATA_W-1:0] s4_word;
  logic [6:0]           s4_check;
  logic                 s4_single;
  logic                 s4_double;
  logic                 s4_tag_same;
  logic                 s4_tag_current;
  logic                 s4_stamp_current;
  logic [5:0]           s4_ing_limit;
  logic [5:0]           s4_egr_limit;
  logic [4:0]           s4_limit_index;

  logic             s5_valid;
  logic [ROW_W-1:0] s5_row;
  logic [63:0]      s5_word;
  logic             s5_raw;

  logic                 hist0_valid;
  logic [ROW_W-1:0]     hist0_row;
  logic [NW_DATA_W-1:0] hist0_word;
  logic [NW_DATA_W-1:0] hist1_word;

  assign pipe_enable = issue_possible || s2_valid || s3_valid || s4_valid || s5_valid || hist0_valid;

  ctr_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_enable),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Stage 4 results, used below
  logic [63:0] write_word;
  logic        write_raw;

  // Stage 3 and 4 on one row, found a stage early. Two copies split the
  // word select from the tag and error decisions.
  always_ff @(posedge clk) begin
    s3_near     <= s2_valid && s3_valid && s3_row == s2_row;
    s3_near_tag <= s2_valid && s3_valid && s3_row == s2_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      s4_valid    <= 1'b0;
      s5_valid    <= 1'b0;
      hist0_valid <= 1'b0;
    end else begin
      s2_valid    <= issue;
      s3_valid    <= s2_valid;
      s4_valid    <= s3_valid;
      s5_valid    <= s4_valid;
      hist0_valid <= s5_valid;
    end
  end

  // Stage 1 to 2
  always_ff @(posedge pipe_clk) begin
    s2_op    <= issue_op;
    s2_row   <= issue_row;
    s2_stamp <= head_stamp;
    s2_ing   <= head_ing;
    s2_egr   <= head_egr;
  end

  // Stage 2 to 3, macro output registered beside the macro. The row
  // compares for the stage 3 capture are made here, one cycle early.
  always_ff @(posedge pipe_clk) begin
    s3_hit_s5    <= s4_valid && s4_row == s2_row;
    s3_hit_hist0 <= s5_valid && s5_row == s2_row;
    s3_hit_hist1 <= hist0_valid && hist0_row == s2_row;
    s3_op    <= s2_op;
    s3_row   <= s2_row;
    s3_stamp <= s2_stamp;
    s3_ing   <= s2_ing;
    s3_egr   <= s2_egr;
    s3_rdata <= macro_rdata;
  end

  // ===========================================================================
  // Stage 3: decode and hazard capture
  // ===========================================================================
  logic [NW_DATA_W-1:0] decoded;
  logic                 decoded_single;
  logic                 decoded_double;
  logic                 reads_macro;
  logic                 forwarded;
  logic [NW_DATA_W-1:0] captured;
  logic [8:0]           s3_index;
  logic [5:0]           s3_threshold;

  ctr_secded_dec u_dec (
    .word   (s3_rdata),
    .data   (decoded),
    .single (decoded_single),
    .double (decoded_double)
  );

  assign reads_macro = s3_op == OP_UPDATE || s3_op == OP_SWEEP || s3_op == OP_READ || s3_op == OP_CLEAR;

  // Writes two, three and four ops ahead
  assign forwarded = s3_hit_s5 || s3_hit_hist0 || s3_hit_hist1;

  always_comb begin
    if (s3_hit_s5)
      captured = s5_word[NW_DATA_W-1:0];
    else if (s3_hit_hist0)
      captured = hist0_word;
    else if (s3_hit_hist1)
      captured = hist1_word;
    else
      captured = decoded;
  end

  // Packet threshold 32 + (index % 32), less the op's own packet, so that
  // stage 4 compares the stored count alone
  assign s3_index     = 9'(s3_row) * 9'(BANKS) + 9'(BANK);
  assign s3_threshold = {1'b1, s3_index[4:0]};

  // Write one op ahead
  // The word that stage 4 writes now is chosen into the stage 4 register
  // here, so the next op starts its add from a flop and not from a select
  // behind a wide fan-out. Such a word carries no error of its own.
  logic                 next_tag;
  logic [NW_DATA_W-1:0] next_word;

  assign next_word = s3_near ? write_word[NW_DATA_W-1:0] : captured;
  assign next_tag  = s3_near_tag ? write_word[NW_TAG_BIT] : captured[NW_TAG_BIT];

  // The tag of a stage 4 outcome never waits for the add, so the tag
  // compares are made here and stage 4 selects on flops. The epoch parity
  // is taken as it will be in stage 4.
  always_ff @(posedge pipe_clk) begin
    s4_op            <= s3_op;
    s4_row           <= s3_row;
    s4_stamp         <= s3_stamp;
    s4_ing           <= s3_ing;
    s4_egr           <= s3_egr;
    s4_word          <= next_word;
    s4_tag_same      <= next_tag == s3_stamp;
    s4_tag_current   <= next_tag == cur_parity;
    s4_stamp_current <= s3_stamp == cur_parity;
    s4_check         <= s3_rdata[63:NW_CHECK_LSB];
    s4_single        <= reads_macro && !forwarded && !s3_near_tag && decoded_single;
    s4_double        <= reads_macro && !forwarded && !s3_near_tag && decoded_double;
    s4_ing_limit     <= s3_threshold - 6'(s3_ing[14]);
    s4_egr_limit     <= s3_threshold - 6'(s3_egr[14]);
    s4_limit_index   <= s3_index[4:0];
  end

  // ===========================================================================
  // Stage 4: newest word, add and outcome
  // ===========================================================================
  logic                  take_single;
  logic                  take_double;
  logic [NW_DATA_W-1:0]  newest;
  logic                  tag;
  logic [NW_BYTES_W-1:0] c_ing_bytes;
  logic [NW_PKTS_W-1:0]  c_ing_pkts;
  logic [NW_BYTES_W-1:0] c_egr_bytes;
  logic [NW_PKTS_W-1:0]  c_egr_pkts;
  logic [NW_BYTES_W:0]   sum_ing_bytes;
  logic [NW_PKTS_W:0]    sum_ing_pkts;
  logic [NW_BYTES_W:0]   sum_egr_bytes;
  logic [NW_PKTS_W:0]    sum_egr_pkts;
  logic                  overflow;
  logic                  counts_nonzero;
  logic [NW_DATA_W-1:0]  delta_word;
  logic [NW_DATA_W-1:0]  sum_word;

  logic            spill_push;
  logic [1:0]      spill_kind;
  logic            spill_parity;
  logic            spill_cleared;
  logic            s4_spills;

  assign take_single = s4_single;
  assign take_double = s4_double;
  assign newest      = s4_word;

  assign tag         = newest[NW_TAG_BIT];
  assign c_ing_bytes = newest[NW_ING_BYTES +: NW_BYTES_W];
  assign c_ing_pkts  = newest[NW_ING_PKTS +: NW_PKTS_W];
  assign c_egr_bytes = newest[NW_EGR_BYTES +: NW_BYTES_W];
  assign c_egr_pkts  = newest[NW_EGR_PKTS +: NW_PKTS_W];

  // Adds
  // A byte delta has 14 bits, so the upper 8 bits of a byte count only
  // take the carry of the low 14. The byte limit has its low 14 bits all
  // ones, so the byte overflow compares the stored upper bits with the
  // limit's and needs the carry only where they are equal. A raw write can
  // leave a count above the limit, which then spills on its next update.
  localparam int LOW_W  = 14;
  localparam int HIGH_W = NW_BYTES_W - LOW_W;

  logic [LOW_W:0]  low_ing;
  logic [LOW_W:0]  low_egr;
  logic [HIGH_W:0] high_ing;
  logic [HIGH_W:0] high_egr;
  logic            carry_ing;
  logic            carry_egr;

  assign low_ing   = {1'b0, c_ing_bytes[LOW_W-1:0]} + {1'b0, s4_ing[13:0]};
  assign low_egr   = {1'b0, c_egr_bytes[LOW_W-1:0]} + {1'b0, s4_egr[13:0]};
  assign carry_ing = low_ing[LOW_W];
  assign carry_egr = low_egr[LOW_W];
  assign high_ing  = {1'b0, c_ing_bytes[NW_BYTES_W-1:LOW_W]} + (HIGH_W + 1)'(carry_ing);
  assign high_egr  = {1'b0, c_egr_bytes[NW_BYTES_W-1:LOW_W]} + (HIGH_W + 1)'(carry_egr);

  assign sum_ing_bytes = {high_ing, low_ing[LOW_W-1:0]};
  assign sum_ing_pkts  = {1'b0, c_ing_pkts} + 7'(s4_ing[14]);
  assign sum_egr_bytes = {high_egr, low_egr[LOW_W-1:0]};
  assign sum_egr_pkts  = {1'b0, c_egr_pkts} + 7'(s4_egr[14]);

  // Byte limit (T + 1) * 65,536 - 1, upper bits {1, index % 32, 11}
  logic [HIGH_W-1:0] byte_high;
  logic              over_ing_bytes;
  logic              over_egr_bytes;

  assign byte_high      = {1'b1, s4_limit_index, 2'b11};
  assign over_ing_bytes = c_ing_bytes[NW_BYTES_W-1:LOW_W] > byte_high
                       || (carry_ing && c_ing_bytes[NW_BYTES_W-1:LOW_W] == byte_high);
  assign over_egr_bytes = c_egr_bytes[NW_BYTES_W-1:LOW_W] > byte_high
                       || (carry_egr && c_egr_bytes[NW_BYTES_W-1:LOW_W] == byte_high);

  assign overflow = over_ing_bytes || over_egr_bytes
                 || c_ing_pkts > s4_ing_limit || c_egr_pkts > s4_egr_limit;

  assign counts_nonzero = newest[NW_TAG_BIT-1:0] != '0;

  assign sum_word   = {s4_stamp, sum_egr_pkts[NW_PKTS_W-1:0], sum_egr_bytes[NW_BYTES_W-1:0], sum_ing_pkts[NW_PKTS_W-1:0], sum_ing_bytes[NW_BYTES_W-1:0]};
  assign delta_word = {s4_stamp, 5'd0, s4_egr[14], 8'd0, s4_egr[13:0], 5'd0, s4_ing[14], 8'd0, s4_ing[13:0]};

  // Outcome by op. A spilled sum is formed after the spill register, so the
  // add and the overflow test stay off the spill path.
  always_comb begin
    write_word    = '0;
    write_raw     = 1'b0;
    spill_push    = 1'b0;
    spill_kind    = SPILL_CURRENT;
    spill_parity  = tag;
    spill_cleared = 1'b0;
    write_word[NW_DATA_W-1:0] = newest;
    case (s4_op)
      OP_UPDATE: begin
        if (s4_tag_same) begin
          spill_kind = SPILL_SUM;
          if (overflow) begin
            spill_push   = 1'b1;
            write_word   = '0;
            write_word[NW_TAG_BIT] = s4_stamp;
          end else begin
            write_word[NW_DATA_W-1:0] = sum_word;
          end
        end else if (s4_stamp_current) begin
          spill_push = counts_nonzero;
          write_word[NW_DATA_W-1:0] = delta_word;
        end else begin
          spill_push   = 1'b1;
          spill_kind   = SPILL_DELTA;
          spill_parity = s4_stamp;
        end
      end
      OP_SWEEP: begin
        if (!s4_tag_current) begin
          spill_push = counts_nonzero;
          write_word = '0;
          write_word[NW_TAG_BIT] = parity;
        end
      end
      OP_INIT: begin
        write_word = '0;
        write_word[NW_TAG_BIT] = parity;
      end
      OP_CLEAR: begin
        spill_push    = 1'b1;
        spill_cleared = 1'b1;
        write_word    = '0;
        write_word[NW_TAG_BIT] = tag;
      end
      OP_RAW: begin
        write_word = ctl_wdata_q;
        write_raw  = 1'b1;
      end
      default: begin
      end
    endcase

    // Double error
    // The word counts as zero with the op's tag, which leaves an update
    // writing its delta and a clear spilling zero. Taken last, so the
    // registered flag selects after the add.
    if (take_double) begin
      write_word    = '0;
      spill_push    = s4_op == OP_CLEAR;
      spill_kind    = SPILL_CURRENT;
      spill_parity  = parity;
      if (s4_op == OP_UPDATE)
        write_word[NW_DATA_W-1:0] = delta_word;
      else
        write_word[NW_TAG_BIT] = parity;
    end
    spill_push = spill_push && s4_valid;
  end

  assign s4_spills = s4_valid && (s4_op == OP_UPDATE || s4_op == OP_SWEEP || s4_op == OP_CLEAR);

  // A slot held by an op that did not spill is given back one cycle late,
  // to keep the stage 4 outcome off the counter
  logic slot_release;

  always_ff @(posedge clk) begin
    if (rst)
      slot_release <= 1'b0;
    else
      slot_release <= s4_spills && !spill_push;
  end

  always_ff @(posedge pipe_clk) begin
    s5_row  <= s4_row;
    s5_word <= write_word;
    s5_raw  <= write_raw;
  end

  // Control response
  logic [63:0] response_word;
  logic        response_encode;
  logic [63:0] response_encoded;

  always_ff @(posedge clk) begin
    if (rst)
      ctl_rsp_valid <= 1'b0;
    else
      ctl_rsp_valid <= s4_valid && (s4_op == OP_READ || s4_op == OP_CLEAR || s4_op == OP_RAW);
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      response_word   <= {7'd0, newest};
      response_encode <= 1'b1;
      ctl_rsp_status  <= RSP_OK;
      if (s4_op == OP_RAW) begin
        response_word   <= '0;
        response_encode <= 1'b0;
      end else if (take_double) begin
        response_word   <= {s4_check, s4_word};
        response_encode <= 1'b0;
        ctl_rsp_status  <= RSP_ERROR;
      end else if (take_single) begin
        ctl_rsp_status  <= RSP_CORRECTED;
      end
    end
  end

  ctr_secded_enc u_rsp_enc (
    .data (response_word[NW_DATA_W-1:0]),
    .word (response_encoded)
  );

  assign ctl_rsp_data = response_encode ? response_encoded : response_word;

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_busy    <= 1'b0;
      ctl_waiting <= 1'b0;
    end else begin
      if (ctl_valid && ctl_ready) begin
        ctl_busy    <= 1'b1;
        ctl_waiting <= 1'b1;
      end
      if (issue_side && ctl_waiting)
        ctl_waiting <= 1'b0;
      if (s4_valid && (s4_op == OP_READ || s4_op == OP_CLEAR || s4_op == OP_RAW))
        ctl_busy <= 1'b0;
    end
  end

  // Error reports
  always_ff @(posedge clk) begin
    if (rst) begin
      err_single <= 1'b0;
      err_double <= 1'b0;
    end else begin
      err_single <= s4_valid && take_single;
      err_double <= s4_valid && take_double;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid)
      err_row <= 7'(s4_row);
  end

  // ===========================================================================
  // Stage 5: encode and write
  // ===========================================================================
  logic [63:0] encoded;

  ctr_secded_enc u_enc (
    .data (s5_word[NW_DATA_W-1:0]),
    .word (encoded)
  );

  always_ff @(posedge pipe_clk) begin
    hist0_row  <= s5_row;
    hist0_word <= s5_word[NW_DATA_W-1:0];
    hist1_word <= hist0_word;
  end

  // ===========================================================================
  // Macro
  // ===========================================================================
  logic [63:0] macro_wdata;

  assign macro_wdata = s5_raw ? s5_word : encoded;

  if (ROWS == 128) begin : g_rf128
    ctr_rf_128x64 u_rf (
      .clk     (clk),
      .rd_en   (macro_ren),
      .rd_addr (issue_row),
      .rd_data (macro_rdata),
      .wr_en   (s5_valid),
      .wr_addr (s5_row),
      .wr_data (macro_wdata)
    );
  end else begin : g_rf64
    ctr_rf_64x64 u_rf (
      .clk     (clk),
      .rd_en   (macro_ren),
      .rd_addr (issue_row),
      .rd_data (macro_rdata),
      .wr_en   (s5_valid),
      .wr_addr (s5_row),
      .wr_data (macro_wdata)
    );
  end

  // ===========================================================================
  // Spill FIFO
  // ===========================================================================
  logic [SE_W-1:0]        spill_entry [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] spill_held;
  logic [2:0]             spill_read;
  logic [2:0]             spill_write;
  logic                   spill_new_valid;
  logic                   spill_new_cleared;
  logic                   spill_new_parity;
  logic [ROW_W-1:0]       spill_new_row;
  logic [1:0]             spill_new_kind;
  logic [NW_TAG_BIT-1:0]  spill_new_current;
  logic [29:0]            spill_new_delta;
  logic [SE_W-1:0]        spill_new;
  logic [2:0]             spill_count;
  logic                   spill_pop;

  // The stage 4 outcome is registered before it enters the FIFO. The slot
  // stays reserved meanwhile, so the extra cycle cannot overflow the FIFO.
  always_ff @(posedge clk) begin
    if (rst)
      spill_new_valid <= 1'b0;
    else
      spill_new_valid <= spill_push;
  end

  always_ff @(posedge pipe_clk) begin
    spill_new_cleared <= spill_cleared;
    spill_new_parity  <= spill_parity;
    spill_new_row     <= s4_row;
    spill_new_kind    <= spill_kind;
    spill_new_current <= take_double ? '0 : newest[NW_TAG_BIT-1:0];
    spill_new_delta   <= {s4_egr, s4_ing};
  end

  // Spill counts
  logic [NW_TAG_BIT-1:0] spill_base;
  logic [29:0]           spill_delta;
  logic [NW_BYTES_W:0]   spill_ing_bytes;
  logic [NW_PKTS_W:0]    spill_ing_pkts;
  logic [NW_BYTES_W:0]   spill_egr_bytes;
  logic [NW_PKTS_W:0]    spill_egr_pkts;

  assign spill_base  = (spill_new_kind == SPILL_DELTA) ? '0 : spill_new_current;
  assign spill_delta = (spill_new_kind == SPILL_CURRENT) ? '0 : spill_new_delta;

  assign spill_ing_bytes = {1'b0, spill_base[NW_ING_BYTES +: NW_BYTES_W]} + 23'(spill_delta[13:0]);
  assign spill_ing_pkts  = {1'b0, spill_base[NW_ING_PKTS +: NW_PKTS_W]} + 7'(spill_delta[14]);
  assign spill_egr_bytes = {1'b0, spill_base[NW_EGR_BYTES +: NW_BYTES_W]} + 23'(spill_delta[28:15]);
  assign spill_egr_pkts  = {1'b0, spill_base[NW_EGR_PKTS +: NW_PKTS_W]} + 7'(spill_delta[29]);

  assign spill_new = {spill_new_cleared, spill_new_parity, spill_new_row,
                      spill_egr_pkts, spill_egr_bytes, spill_ing_pkts, spill_ing_bytes};

  // The up link's choice starts from a flop that says the FIFO holds a spill
  logic       spill_any;
  logic [2:0] spill_count_next;

  assign spill_pop        = spill_any && spill_ready;
  assign spill_count_next = spill_count + 3'(spill_new_valid) - 3'(spill_pop);

  // Entries stay in place and the pointers move, so the pop reaches only
  // the read pointer and the count.
  always_ff @(posedge clk) begin
    if (spill_new_valid)
      spill_entry[spill_write] <= spill_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_read  <= 3'd0;
      spill_write <= 3'd0;
      spill_held  <= '0;
    end else begin
      if (spill_new_valid) begin
        spill_write             <= (spill_write == 3'(SPILL_DEPTH - 1)) ? 3'd0 : spill_write + 3'd1;
        spill_held[spill_write] <= 1'b1;
      end
      if (spill_pop) begin
        spill_read             <= (spill_read == 3'(SPILL_DEPTH - 1)) ? 3'd0 : spill_read + 3'd1;
        spill_held[spill_read] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_count    <= 3'd0;
      spill_any      <= 1'b0;
      reserved_count <= 3'd0;
    end else begin
      spill_count    <= spill_count_next;
      spill_any      <= spill_count_next != 3'd0;
      reserved_count <= reserved_count + 3'(issue && issue_spills) - 3'(slot_release) - 3'(spill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (spill_count <= 3'(SPILL_DEPTH))
        else $error("spill FIFO overflow");
  end

  // Up-link message
  logic [SC_W-1:0]  head_counts;
  logic [ROW_W-1:0] head_spill_row;
  logic             head_parity;
  logic             head_cleared;
  logic [8:0]       head_index;

  assign {head_cleared, head_parity, head_spill_row, head_counts} = spill_entry[spill_read];
  assign head_index  = 9'(head_spill_row) * 9'(BANKS) + 9'(BANK);
  assign spill_valid = spill_any;

  always_comb begin
    spill_data = '0;
    spill_data[CB_ING_BYTES +: CB_BYTES_W] = CB_BYTES_W'(head_counts[0 +: NW_BYTES_W + 1]);
    spill_data[CB_ING_PKTS +: CB_PKTS_W]   = CB_PKTS_W'(head_counts[NW_BYTES_W + 1 +: NW_PKTS_W + 1]);
    spill_data[CB_EGR_BYTES +: CB_BYTES_W] = CB_BYTES_W'(head_counts[NW_BYTES_W + NW_PKTS_W + 2 +: NW_BYTES_W + 1]);
    spill_data[CB_EGR_PKTS +: CB_PKTS_W]   = CB_PKTS_W'(head_counts[2 * NW_BYTES_W + NW_PKTS_W + 3 +: NW_PKTS_W + 1]);
    spill_data[UP_INDEX_LSB +: 9]          = head_index;
    spill_data[UP_LEVEL_LSB +: 2]          = 2'(LEVEL);
    spill_data[UP_PARITY]                  = head_parity;
    spill_data[UP_CLEARED]                 = head_cleared;
    spill_data[UP_TYPE_LSB +: 2]           = UP_SPILL;
  end

  // ===========================================================================
  // Epoch tracking
  // ===========================================================================
  logic old_now;
  logic old_in_fifo;
  logic sweep_in_flight;

  always_comb begin
    old_now = (push0_valid && push0_stamp != parity) || (push1_valid && push1_stamp != parity);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (4'(i) < queue_count && queue_entry[i][QE_STAMP] != parity)
        old_now = 1'b1;
    end
    if (s2_valid && s2_op == OP_UPDATE && s2_stamp != parity)
      old_now = 1'b1;
    if (s3_valid && s3_op == OP_UPDATE && s3_stamp != parity)
      old_now = 1'b1;
    if (s4_valid && s4_op == OP_UPDATE && s4_stamp != parity)
      old_now = 1'b1;
  end

  always_comb begin
    old_in_fifo = spill_new_valid && spill_new[SE_PARITY] != parity;
    for (int i = 0; i < SPILL_DEPTH; i++) begin
      if (spill_held[i] && spill_entry[i][SE_PARITY] != parity)
        old_in_fifo = 1'b1;
    end
  end

  assign sweep_in_flight = (s2_valid && s2_op == OP_SWEEP) || (s3_valid && s3_op == OP_SWEEP) || (s4_valid && s4_op == OP_SWEEP);

  always_ff @(posedge clk) begin
    if (rst)
      old_pending <= 1'b0;
    else
      old_pending <= old_now;
  end

  // Sweep
  // The sweep ends once every row has passed stage 4 and no old-epoch
  // update or old-parity spill is left in the bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active     <= 1'b0;
      sweep_issued_all <= 1'b0;
      sweep_row        <= '0;
    end else if (sweep_start) begin
      sweep_active     <= 1'b1;
      sweep_issued_all <= 1'b0;
      sweep_row        <= '0;
    end else begin
      if (issue_side && !ctl_waiting) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == ROW_W'(ROWS - 1))
          sweep_issued_all <= 1'b1;
      end
      if (sweep_active && sweep_issued_all && !sweep_in_flight && !old_pending && !old_in_fifo)
        sweep_active <= 1'b0;
    end
  end

endmodule
