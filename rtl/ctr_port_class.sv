// =============================================================================
// ctr_port_class.sv  --  port-class narrow counters in flip-flops
// =============================================================================

module ctr_port_class
  import ctr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cur_parity,

  // Updates from steering (never two to one entry in a cycle)
  input  logic                  push0_valid,
  input  logic [PC_ENTRIES-1:0] push0_hit,
  input  logic [2:0]            push0_index,
  input  logic                  push0_stamp,
  input  logic [14:0]           push0_ing,
  input  logic [14:0]           push0_egr,
  input  logic                  push1_valid,
  input  logic [PC_ENTRIES-1:0] push1_hit,
  input  logic [2:0]            push1_index,
  input  logic                  push1_stamp,
  input  logic [14:0]           push1_ing,
  input  logic [14:0]           push1_egr,
  output logic                  room,
  output logic                  hold,

  // Sweep
  input  logic                  sweep_start,
  output logic                  sweep_done,

  // Control
  input  logic                  ctl_valid,
  output logic                  ctl_ready,
  input  logic [1:0]            ctl_op,
  input  logic [2:0]            ctl_index,
  input  logic [63:0]           ctl_wdata,
  output logic                  ctl_rsp_valid,
  output logic [63:0]           ctl_rsp_data,
  output logic [1:0]            ctl_rsp_status,

  // Spills
  output logic                  spill_valid,
  input  logic                  spill_ready,
  output logic [143:0]          spill_data
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [PC_ENTRIES-1:0][55:0] count_q;
  logic [PC_ENTRIES-1:0]       tag_q;

  // ---------------------------------------------------------------------------
  // Sweep and control slot
  // ---------------------------------------------------------------------------
  // An operation runs in any cycle in which neither push hits its entry.
  // After seven blocked cycles, hold stops steering for one cycle, so the
  // next cycle is free of pushes and a hot port class cannot starve it.
  // Uniform traffic blocks an entry in about one cycle in four, so the hold
  // is seldom needed there.
  logic       sweep_active_q;
  logic [2:0] sweep_index_q;
  logic       sweep_done_q;
  logic [2:0] wait_q;
  logic       hold_q;
  logic       op_wanted;
  logic       op_blocked;
  logic       run_op;
  logic       run_sweep;
  logic       run_ctl;
  logic [2:0] op_index;

  assign op_wanted  = (sweep_active_q || ctl_valid) && room;
  assign op_index   = ctl_valid ? ctl_index : sweep_index_q;
  assign op_blocked = (push0_valid && (push0_index == op_index))
                   || (push1_valid && (push1_index == op_index));
  assign run_op     = op_wanted && !op_blocked;

  // Control goes ahead of the sweep
  assign run_ctl   = run_op && ctl_valid;
  assign run_sweep = run_op && !ctl_valid;
  assign ctl_ready = run_ctl;
  assign hold      = hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_q <= 3'd0;
      hold_q <= 1'b0;
    end else begin
      if (!op_wanted || run_op)
        wait_q <= 3'd0;
      else if (wait_q != 3'd7)
        wait_q <= wait_q + 3'd1;
      hold_q <= op_wanted && !run_op && (wait_q == 3'd6);
    end
  end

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

  // ---------------------------------------------------------------------------
  // Update datapath, one per entry
  // ---------------------------------------------------------------------------
  // Steering never sends two updates of one entry in a cycle, so each entry
  // adds at most one delta and the add needs no read multiplexer.
  logic [PC_ENTRIES-1:0] entry_spill;

  for (genvar entry = 0; entry < PC_ENTRIES; entry++) begin : g_entry
    logic        hit0;
    logic        hit1;
    logic        update;
    logic        stamp;
    logic [14:0] ing;
    logic [14:0] egr;
    logic [55:0] current;
    logic        tag;
    logic [22:0] ing_bytes;
    logic [6:0]  ing_pkts;
    logic [22:0] egr_bytes;
    logic [6:0]  egr_pkts;
    logic        overflow;
    logic        run_here;
    logic        write;
    logic [55:0] count_next;
    logic        tag_next;

    assign hit0   = push0_hit[entry];
    assign hit1   = push1_hit[entry];
    assign update = hit0 || hit1;
    assign stamp  = hit0 ? push0_stamp : push1_stamp;
    assign ing    = hit0 ? push0_ing : push1_ing;
    assign egr    = hit0 ? push0_egr : push1_egr;

    assign current = count_q[entry];
    assign tag     = tag_q[entry];

    // The upper 8 byte bits take only the carry of the low 14, and the
    // byte limit's upper bits are {1, entry, 11}, as in the narrow banks
    localparam logic [7:0] BYTE_HIGH = {1'b1, 5'(entry), 2'b11};

    logic [14:0] ing_low;
    logic [14:0] egr_low;
    logic [8:0]  ing_high;
    logic [8:0]  egr_high;

    assign ing_low  = {1'b0, current[NW_ING_BYTES +: 14]} + {1'b0, ing[13:0]};
    assign egr_low  = {1'b0, current[NW_EGR_BYTES +: 14]} + {1'b0, egr[13:0]};
    assign ing_high = {1'b0, current[NW_ING_BYTES + 14 +: 8]} + 9'(ing_low[14]);
    assign egr_high = {1'b0, current[NW_EGR_BYTES + 14 +: 8]} + 9'(egr_low[14]);

    assign ing_bytes = {ing_high, ing_low[13:0]};
    assign ing_pkts  = {1'b0, current[NW_ING_PKTS +: NW_PKTS_W]} + 7'(ing[14]);
    assign egr_bytes = {egr_high, egr_low[13:0]};
    assign egr_pkts  = {1'b0, current[NW_EGR_PKTS +: NW_PKTS_W]} + 7'(egr[14]);

    assign overflow = current[NW_ING_BYTES + 14 +: 8] > BYTE_HIGH
                   || (ing_low[14] && current[NW_ING_BYTES + 14 +: 8] == BYTE_HIGH)
                   || current[NW_EGR_BYTES + 14 +: 8] > BYTE_HIGH
                   || (egr_low[14] && current[NW_EGR_BYTES + 14 +: 8] == BYTE_HIGH)
                   || (ing[14] ? current[NW_ING_PKTS +: NW_PKTS_W] >= 6'(32 + entry)
                               : current[NW_ING_PKTS +: NW_PKTS_W] > 6'(32 + entry))
                   || (egr[14] ? current[NW_EGR_PKTS +: NW_PKTS_W] >= 6'(32 + entry)
                               : current[NW_EGR_PKTS +: NW_PKTS_W] > 6'(32 + entry));

    assign run_here = run_op && (op_index == 3'(entry));

    always_comb begin
      write                     = 1'b0;
      count_next                = current;
      tag_next                  = tag;
      entry_spill[entry] = 1'b0;

      if (update) begin
        write    = 1'b1;
        tag_next = stamp;
        if (tag == stamp) begin
          // Same epoch: add, spill the sum on overflow
          count_next = {egr_pkts[5:0], egr_bytes[21:0], ing_pkts[5:0], ing_bytes[21:0]};
          if (overflow) begin
            count_next         = 56'd0;
            entry_spill[entry] = 1'b1;
          end
        end else if (stamp == cur_parity) begin
          // New epoch meets an old entry: flush it first
          count_next         = {6'(egr[14]), 22'(egr[13:0]), 6'(ing[14]), 22'(ing[13:0])};
          entry_spill[entry] = |current;
        end else begin
          // Old update meets a new entry: spill it alone
          write              = 1'b0;
          entry_spill[entry] = 1'b1;
        end
      end else if (run_here && run_ctl) begin
        if (ctl_op == 2'd1) begin
          write      = 1'b1;
          count_next = 56'd0;
        end else if (ctl_op == 2'd2) begin
          write      = 1'b1;
          count_next = ctl_wdata[55:0];
          tag_next   = ctl_wdata[NW_TAG_BIT];
        end
      end else if (run_here && (tag != cur_parity)) begin
        write      = 1'b1;
        count_next = 56'd0;
        tag_next   = cur_parity;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[entry] <= '0;
        tag_q[entry]   <= 1'b0;
      end else if (write) begin
        count_q[entry] <= count_next;
        tag_q[entry]   <= tag_next;
      end
    end
  end

  // Spills of the two pushes. Only the spill decision is late, so the
  // staging registers keep the stored count and the delta, and the spilled
  // sum is formed after them.
  localparam logic [1:0] KIND_SUM     = 2'd0;
  localparam logic [1:0] KIND_CURRENT = 2'd1;
  localparam logic [1:0] KIND_DELTA   = 2'd2;

  logic [1:0]       upd_spill;
  logic [1:0][2:0]  upd_index;
  logic [1:0]       upd_stamp;
  logic [1:0][29:0] upd_delta;
  logic [1:0][55:0] upd_current;
  logic [1:0]       upd_tag;
  logic [1:0][1:0]  upd_kind;
  logic [1:0]       upd_parity;

  assign upd_spill[0] = push0_valid && entry_spill[push0_index];
  assign upd_spill[1] = push1_valid && entry_spill[push1_index];
  assign upd_index    = {push1_index, push0_index};
  assign upd_stamp    = {push1_stamp, push0_stamp};
  assign upd_delta    = {push1_egr, push1_ing, push0_egr, push0_ing};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign upd_current[slot] = count_q[upd_index[slot]];
    assign upd_tag[slot]     = tag_q[upd_index[slot]];

    always_comb begin
      if (upd_tag[slot] == upd_stamp[slot])
        upd_kind[slot] = KIND_SUM;
      else if (upd_stamp[slot] == cur_parity)
        upd_kind[slot] = KIND_CURRENT;
      else
        upd_kind[slot] = KIND_DELTA;
    end

    assign upd_parity[slot] = (upd_kind[slot] == KIND_CURRENT) ? upd_tag[slot] : upd_stamp[slot];
  end

  // Operation spill
  logic [55:0] op_current;
  logic        op_tag;
  logic        op_spill;

  assign op_current = count_q[op_index];
  assign op_tag     = tag_q[op_index];
  assign op_spill   = run_ctl ? (ctl_op == 2'd1)
                              : (run_sweep && (op_tag != cur_parity) && (|op_current));

  // ---------------------------------------------------------------------------
  // Control response
  // ---------------------------------------------------------------------------
  // The entries hold no check bits, so the registered word is encoded on its
  // way out and a READ or CLEAR answers a clean narrow word.
  logic [NW_DATA_W-1:0] response_word;
  logic [63:0]          response_encoded;

  always_ff @(posedge clk) begin
    if (rst)
      ctl_rsp_valid <= 1'b0;
    else
      ctl_rsp_valid <= run_ctl;
  end

  always_ff @(posedge clk) begin
    if (run_ctl)
      response_word <= (ctl_op == 2'd2) ? '0 : {op_tag, op_current};
  end

  ctr_secded_enc u_rsp_enc (
    .data (response_word),
    .word (response_encoded)
  );

  // A raw write answers zero, whose check bits are zero as well
  assign ctl_rsp_data   = response_encoded;
  assign ctl_rsp_status = RSP_OK;

  // ---------------------------------------------------------------------------
  // Spill staging
  // ---------------------------------------------------------------------------
  // Slot 2 holds the operation's spill.
  logic [2:0]       stage_valid_q;
  logic [2:0][1:0]  stage_kind_q;
  logic [2:0][55:0] stage_current_q;
  logic [2:0][29:0] stage_delta_q;
  logic [2:0][2:0]  stage_index_q;
  logic [2:0]       stage_parity_q;
  logic [2:0]       stage_cleared_q;
  logic [2:0][143:0] stage_word;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid_q <= 3'b000;
    else
      stage_valid_q <= {op_spill, upd_spill};
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      stage_kind_q[slot]    <= upd_kind[slot];
      stage_current_q[slot] <= upd_current[slot];
      stage_delta_q[slot]   <= upd_delta[slot];
      stage_index_q[slot]   <= upd_index[slot];
      stage_parity_q[slot]  <= upd_parity[slot];
      stage_cleared_q[slot] <= 1'b0;
    end
    stage_kind_q[2]    <= KIND_CURRENT;
    stage_current_q[2] <= op_current;
    stage_delta_q[2]   <= 30'd0;
    stage_index_q[2]   <= op_index;
    stage_parity_q[2]  <= op_tag;
    stage_cleared_q[2] <= run_ctl;
  end

  // Spill words
  for (genvar slot = 0; slot < 3; slot++) begin : g_stage
    logic [55:0]  current;
    logic [29:0]  delta;
    logic [22:0]  ing_bytes;
    logic [6:0]   ing_pkts;
    logic [22:0]  egr_bytes;
    logic [6:0]   egr_pkts;
    logic [127:0] counts;

    assign current = (stage_kind_q[slot] == KIND_DELTA) ? 56'd0 : stage_current_q[slot];
    assign delta   = (stage_kind_q[slot] == KIND_CURRENT) ? 30'd0 : stage_delta_q[slot];

    assign ing_bytes = {1'b0, current[NW_ING_BYTES +: NW_BYTES_W]} + 23'(delta[13:0]);
    assign ing_pkts  = {1'b0, current[NW_ING_PKTS +: NW_PKTS_W]} + 7'(delta[14]);
    assign egr_bytes = {1'b0, current[NW_EGR_BYTES +: NW_BYTES_W]} + 23'(delta[28:15]);
    assign egr_pkts  = {1'b0, current[NW_EGR_PKTS +: NW_PKTS_W]} + 7'(delta[29]);

    assign counts = {24'(egr_pkts), 40'(egr_bytes), 24'(ing_pkts), 40'(ing_bytes)};

    always_comb begin
      stage_word[slot]                    = '0;
      stage_word[slot][127:0]             = counts;
      stage_word[slot][UP_INDEX_LSB +: 9] = 9'(stage_index_q[slot]);
      stage_word[slot][UP_LEVEL_LSB +: 2] = LVL_PC;
      stage_word[slot][UP_PARITY]         = stage_parity_q[slot];
      stage_word[slot][UP_CLEARED]        = stage_cleared_q[slot];
      stage_word[slot][UP_TYPE_LSB +: 2]  = UP_SPILL;
    end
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
  logic [2:0]   slot1_ptr;
  logic [2:0]   slot2_ptr;
  logic [3:0]   occupancy_next;

  assign pop       = spill_valid && spill_ready;
  assign writes    = 2'(stage_valid_q[0]) + 2'(stage_valid_q[1]) + 2'(stage_valid_q[2]);
  assign slot1_ptr = wr_ptr_q + 3'(stage_valid_q[0]);
  assign slot2_ptr = slot1_ptr + 3'(stage_valid_q[1]);

  always_ff @(posedge clk) begin
    if (stage_valid_q[0])
      queue_q[wr_ptr_q] <= stage_word[0];
    if (stage_valid_q[1])
      queue_q[slot1_ptr] <= stage_word[1];
    if (stage_valid_q[2])
      queue_q[slot2_ptr] <= stage_word[2];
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

  // Room counts the queue and the staging registers after this cycle. Before
  // steering and the operation slot see room fall, two more cycles of pushes
  // (two spills each) and one operation spill can arrive, so room needs five
  // free places. Every operation run is counted as a spill, to keep the
  // control request and the entry read off the room flop.
  // The late spill decisions only pick one of three bounds on the rest.
  assign occupancy_next = count_fifo_q + 4'(writes) - 4'(pop) + 4'(run_op);

  always_ff @(posedge clk) begin
    if (rst)
      room <= 1'b0;
    else if (&upd_spill)
      room <= occupancy_next <= 4'(DEPTH - 7);
    else if (|upd_spill)
      room <= occupancy_next <= 4'(DEPTH - 6);
    else
      room <= occupancy_next <= 4'(DEPTH - 5);
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (count_fifo_q <= 4'(DEPTH))
        else $error("port-class spill queue overflow");
  end

  assign spill_valid = (count_fifo_q != 4'd0);
  assign spill_data  = queue_q[rd_ptr_q];

endmodule
