// =============================================================================
// ctr_port_class.sv  --  port-class narrow counters in flip-flops
// =============================================================================

module ctr_port_class
  import ctr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          cur_parity,

  // Updates from steering (never two to one entry in a cycle)
  input  logic          push0_valid,
  input  logic [2:0]    push0_index,
  input  logic          push0_stamp,
  input  logic [14:0]   push0_ing,
  input  logic [14:0]   push0_egr,
  input  logic          push1_valid,
  input  logic [2:0]    push1_index,
  input  logic          push1_stamp,
  input  logic [14:0]   push1_ing,
  input  logic [14:0]   push1_egr,
  output logic          room,
  output logic          hold,

  // Sweep
  input  logic          sweep_start,
  output logic          sweep_done,

  // Control
  input  logic          ctl_valid,
  output logic          ctl_ready,
  input  logic [1:0]    ctl_op,
  input  logic [2:0]    ctl_index,
  input  logic [63:0]   ctl_wdata,
  output logic          ctl_rsp_valid,
  output logic [63:0]   ctl_rsp_data,
  output logic [1:0]    ctl_rsp_status,

  // Spills
  output logic          spill_valid,
  input  logic          spill_ready,
  output logic [143:0]  spill_data
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [PC_ENTRIES-1:0][55:0] count_q;
  logic [PC_ENTRIES-1:0]       tag_q;

  // ---------------------------------------------------------------------------
  // Update datapath, one per push
  // ---------------------------------------------------------------------------
  logic [1:0]        upd_valid;
  logic [1:0][2:0]   upd_index;
  logic [1:0]        upd_stamp;
  logic [1:0][14:0]  upd_ing;
  logic [1:0][14:0]  upd_egr;
  logic [1:0]        upd_write;
  logic [1:0][55:0]  upd_count;
  logic [1:0]        upd_tag;
  logic [1:0]        upd_spill;
  logic [1:0][127:0] upd_spill_counts;
  logic [1:0]        upd_spill_parity;

  assign upd_valid = {push1_valid, push0_valid};
  assign upd_index = {push1_index, push0_index};
  assign upd_stamp = {push1_stamp, push0_stamp};
  assign upd_ing   = {push1_ing, push0_ing};
  assign upd_egr   = {push1_egr, push0_egr};

  for (genvar slot = 0; slot < 2; slot++) begin : g_update
    logic [55:0] current;
    logic        tag;
    logic [55:0] delta;
    logic [22:0] ing_bytes;
    logic [6:0]  ing_pkts;
    logic [22:0] egr_bytes;
    logic [6:0]  egr_pkts;
    logic [6:0]  threshold;
    logic        overflow;
    logic        current_nonzero;

    assign current = count_q[upd_index[slot]];
    assign tag     = tag_q[upd_index[slot]];
    assign delta   = {6'(upd_egr[slot][14]), 22'(upd_egr[slot][13:0]),
                      6'(upd_ing[slot][14]), 22'(upd_ing[slot][13:0])};

    assign ing_bytes = {1'b0, current[NW_ING_BYTES +: NW_BYTES_W]}
                     + {1'b0, delta[NW_ING_BYTES +: NW_BYTES_W]};
    assign ing_pkts  = {1'b0, current[NW_ING_PKTS +: NW_PKTS_W]}
                     + {1'b0, delta[NW_ING_PKTS +: NW_PKTS_W]};
    assign egr_bytes = {1'b0, current[NW_EGR_BYTES +: NW_BYTES_W]}
                     + {1'b0, delta[NW_EGR_BYTES +: NW_BYTES_W]};
    assign egr_pkts  = {1'b0, current[NW_EGR_PKTS +: NW_PKTS_W]}
                     + {1'b0, delta[NW_EGR_PKTS +: NW_PKTS_W]};

    assign threshold = 7'd32 + 7'(upd_index[slot]);
    assign overflow  = ing_bytes[22] || egr_bytes[22]
                    || (ing_pkts > threshold) || (egr_pkts > threshold);
    assign current_nonzero = |current;

    always_comb begin
      upd_write[slot]        = upd_valid[slot];
      upd_count[slot]        = current;
      upd_tag[slot]          = upd_stamp[slot];
      upd_spill[slot]        = 1'b0;
      upd_spill_counts[slot] = {24'(delta[NW_EGR_PKTS +: NW_PKTS_W]),
                                40'(delta[NW_EGR_BYTES +: NW_BYTES_W]),
                                24'(delta[NW_ING_PKTS +: NW_PKTS_W]),
                                40'(delta[NW_ING_BYTES +: NW_BYTES_W])};
      upd_spill_parity[slot] = upd_stamp[slot];

      if (tag == upd_stamp[slot]) begin
        // Same epoch: add, spill the sum on overflow
        upd_count[slot] = {egr_pkts[5:0], egr_bytes[21:0], ing_pkts[5:0], ing_bytes[21:0]};
        if (overflow) begin
          upd_count[slot]        = 56'd0;
          upd_spill[slot]        = upd_valid[slot];
          upd_spill_counts[slot] = {24'(egr_pkts), 40'(egr_bytes), 24'(ing_pkts), 40'(ing_bytes)};
        end
      end else if (upd_stamp[slot] == cur_parity) begin
        // New epoch meets an old entry: flush it first
        upd_count[slot]        = delta;
        upd_spill[slot]        = upd_valid[slot] && current_nonzero;
        upd_spill_counts[slot] = {24'(current[NW_EGR_PKTS +: NW_PKTS_W]),
                                  40'(current[NW_EGR_BYTES +: NW_BYTES_W]),
                                  24'(current[NW_ING_PKTS +: NW_PKTS_W]),
                                  40'(current[NW_ING_BYTES +: NW_BYTES_W])};
        upd_spill_parity[slot] = tag;
      end else begin
        // Old update meets a new entry: spill it alone
        upd_write[slot] = 1'b0;
        upd_spill[slot] = upd_valid[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep and control slot
  // ---------------------------------------------------------------------------
  // Steering sends nothing in the cycle after hold, and the sweep or control
  // operation runs in that free cycle. The slot is asked for one cycle in
  // four, so a hot port class still lets both through.
  logic       sweep_active_q;
  logic [2:0] sweep_index_q;
  logic       sweep_done_q;
  logic [1:0] slot_count_q;
  logic       hold_q;
  logic       run_q;
  logic       run_sweep;
  logic       run_ctl;
  logic       op_wanted;

  assign op_wanted = (sweep_active_q || ctl_valid) && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count_q <= 2'd0;
      hold_q       <= 1'b0;
      run_q        <= 1'b0;
    end else begin
      slot_count_q <= slot_count_q + 2'd1;
      hold_q       <= op_wanted && !hold_q && !run_q && (slot_count_q == 2'd0);
      run_q        <= hold_q;
    end
  end

  // Control goes ahead of the sweep
  assign run_ctl   = run_q && ctl_valid;
  assign run_sweep = run_q && !ctl_valid && sweep_active_q;
  assign ctl_ready = run_ctl;
  assign hold      = hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active_q <= 1'b0;
      sweep_index_q  <= 3'd0;
      sweep_done_q   <= 1'b1;
    end else if (sweep_start) begin
      sweep_active_q <= 1'b1;
      sweep_index_q  <= 3'd0;
      sweep_done_q   <= 1'b0;
    end else if (run_sweep) begin
      sweep_index_q <= sweep_index_q + 3'd1;
      if (sweep_index_q == 3'(PC_ENTRIES - 1)) begin
        sweep_active_q <= 1'b0;
        sweep_done_q   <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // Operation datapath
  logic [2:0]   op_index;
  logic [55:0]  op_current;
  logic         op_tag;
  logic         op_write;
  logic [55:0]  op_count;
  logic         op_new_tag;
  logic         op_spill;
  logic         op_cleared;
  logic [127:0] op_spill_counts;

  assign op_index   = run_ctl ? ctl_index : sweep_index_q;
  assign op_current = count_q[op_index];
  assign op_tag     = tag_q[op_index];

  assign op_spill_counts = {24'(op_current[NW_EGR_PKTS +: NW_PKTS_W]),
                            40'(op_current[NW_EGR_BYTES +: NW_BYTES_W]),
                            24'(op_current[NW_ING_PKTS +: NW_PKTS_W]),
                            40'(op_current[NW_ING_BYTES +: NW_BYTES_W])};

  always_comb begin
    op_write   = 1'b0;
    op_count   = 56'd0;
    op_new_tag = op_tag;
    op_spill   = 1'b0;
    op_cleared = 1'b0;
    if (run_ctl) begin
      case (ctl_op)
        2'd1: begin
          op_write   = 1'b1;
          op_spill   = 1'b1;
          op_cleared = 1'b1;
        end
        2'd2: begin
          op_write   = 1'b1;
          op_count   = ctl_wdata[55:0];
          op_new_tag = ctl_wdata[NW_TAG_BIT];
        end
        default: ;
      endcase
    end else if (run_sweep && (op_tag != cur_parity)) begin
      op_write   = 1'b1;
      op_new_tag = cur_parity;
      op_spill   = |op_current;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      tag_q   <= '0;
    end else begin
      for (int entry = 0; entry < PC_ENTRIES; entry++) begin
        if (upd_write[0] && (upd_index[0] == 3'(entry))) begin
          count_q[entry] <= upd_count[0];
          tag_q[entry]   <= upd_tag[0];
        end else if (upd_write[1] && (upd_index[1] == 3'(entry))) begin
          count_q[entry] <= upd_count[1];
          tag_q[entry]   <= upd_tag[1];
        end else if (op_write && (op_index == 3'(entry))) begin
          count_q[entry] <= op_count;
          tag_q[entry]   <= op_new_tag;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control response
  // ---------------------------------------------------------------------------
  // A port-class word has no check bits, so bits 63:57 read as zero.
  always_ff @(posedge clk) begin
    if (rst)
      ctl_rsp_valid <= 1'b0;
    else
      ctl_rsp_valid <= run_ctl;
  end

  always_ff @(posedge clk) begin
    if (run_ctl) begin
      ctl_rsp_data <= (ctl_op == 2'd2) ? 64'd0 : {7'd0, op_tag, op_current};
    end
  end

  assign ctl_rsp_status = RSP_OK;

  // ---------------------------------------------------------------------------
  // Spill staging
  // ---------------------------------------------------------------------------
  // Spills are registered before the queue, which keeps the add and the
  // queue write in separate cycles.
  logic [1:0]        stage_valid_q;
  logic [1:0][143:0] stage_data_q;

  function automatic logic [143:0] spill_word(input logic [127:0] counts,
                                              input logic [2:0]   index,
                                              input logic         parity,
                                              input logic         cleared);
    logic [143:0] word;
    word                          = '0;
    word[127:0]                   = counts;
    word[UP_INDEX_LSB +: 9]       = 9'(index);
    word[UP_LEVEL_LSB +: 2]       = LVL_PC;
    word[UP_PARITY]               = parity;
    word[UP_CLEARED]              = cleared;
    word[UP_TYPE_LSB +: 2]        = UP_SPILL;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid_q <= 2'b00;
    else
      stage_valid_q <= {upd_spill[1], upd_spill[0] || op_spill};
  end

  always_ff @(posedge clk) begin
    if (op_spill)
      stage_data_q[0] <= spill_word(op_spill_counts, op_index, op_tag, op_cleared);
    else
      stage_data_q[0] <= spill_word(upd_spill_counts[0], upd_index[0], upd_spill_parity[0], 1'b0);
    stage_data_q[1] <= spill_word(upd_spill_counts[1], upd_index[1], upd_spill_parity[1], 1'b0);
  end

  // ---------------------------------------------------------------------------
  // Spill queue
  // ---------------------------------------------------------------------------
  logic [143:0] queue_q [DEPTH];
  logic [2:0]   rd_ptr_q;
  logic [2:0]   wr_ptr_q;
  logic [3:0]   count_fifo_q;
  logic         pop;
  logic [1:0]   writes;
  logic [3:0]   occupancy_next;

  assign pop    = spill_valid && spill_ready;
  assign writes = {1'b0, stage_valid_q[0]} + {1'b0, stage_valid_q[1]};

  always_ff @(posedge clk) begin
    if (stage_valid_q[0])
      queue_q[wr_ptr_q] <= stage_data_q[0];
    if (stage_valid_q[1])
      queue_q[wr_ptr_q + 3'(stage_valid_q[0])] <= stage_data_q[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr_q     <= 3'd0;
      wr_ptr_q     <= 3'd0;
      count_fifo_q <= 4'd0;
    end else begin
      rd_ptr_q     <= rd_ptr_q + 3'(pop);
      wr_ptr_q     <= wr_ptr_q + 3'(writes);
      count_fifo_q <= count_fifo_q + 4'(writes) - 4'(pop);
    end
  end

  // Room counts the queue and the staging registers after this cycle. Two
  // more cycles of pushes (two spills each) can arrive before steering sees
  // room fall, so room needs four free places.
  assign occupancy_next = count_fifo_q + 4'(writes) - 4'(pop)
                        + 4'(upd_spill[0] || op_spill) + 4'(upd_spill[1]);

  always_ff @(posedge clk) begin
    if (rst)
      room <= 1'b0;
    else
      room <= occupancy_next <= 4'(DEPTH - 4);
  end

  assign spill_valid = (count_fifo_q != 4'd0);
  assign spill_data  = queue_q[rd_ptr_q];

endmodule
