// =============================================================================
// ctr_snapshot.sv  --  epoch snapshot engine and stream output
// =============================================================================

module ctr_snapshot
  import ctr_pkg::*;
#(
  localparam int TIERS  = TOP_VF_BANKS + TOP_TENANT_BANKS + 1,
  localparam int WORD_W = TW_COUNT_W + 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic [31:0]                   start_epoch,
  output logic                          busy,
  output logic                          old_parity,
  output logic                          saturated_seen,

  // FLOW records, class 1 queue heads
  input  logic [SLICES-1:0]             flow_valid,
  input  logic [SLICES-1:0][UP_W-1:0]   flow_data,
  output logic [SLICES-1:0]             flow_ready,

  input  logic [SLICES-1:0]             done_valid,
  input  logic [SLICES-1:0]             done_parity,
  input  logic                          old_work,

  // Tier banks: VF, tenant, port class
  output logic [TIERS-1:0]              tier_valid,
  input  logic [TIERS-1:0]              tier_ready,
  output logic [7:0]                    tier_addr,
  input  logic [TIERS-1:0]              tier_rsp_valid,
  input  logic [TIERS-1:0][WORD_W-1:0]  tier_rsp_word,

  output logic                          cleared_read,
  output logic [1:0]                    cleared_level,
  input  logic [WORD_W-1:0]             cleared_word,
  input  logic                          cleared_busy,

  output logic                          snap_tvalid,
  input  logic                          snap_tready,
  output logic [255:0]                  snap_tdata,
  output logic                          snap_tlast
);

  localparam int PC_TIER = TIERS - 1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    VF,
    TENANT,
    PORT_CLASS,
    CLEARED,
    TRAILER,
    FINISH
  } phase_t;

  phase_t phase;

  logic        gclk;
  logic [31:0] epoch;

  ctr_clock_gate u_gate (
    .clk     (clk),
    .en      (rst || start || busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [255:0] make_record(input logic [WORD_W-1:0] word,
                                               input logic [3:0]        kind,
                                               input logic [1:0]        port,
                                               input logic [15:0]       index,
                                               input logic [31:0]       number);
    logic [255:0] record;
    record = '0;
    record[TW_COUNT_W-1:0]             = word[TW_COUNT_W-1:0];
    record[REC_TYPE_LSB +: 4]          = kind;
    record[REC_PORT_LSB +: 2]          = port;
    record[REC_INDEX_LSB +: 16]        = index;
    record[REC_EPOCH_LSB +: 32]        = number;
    record[REC_FLAGS_LSB]              = word[TW_SAT_BIT];
    return record;
  endfunction

  function automatic logic [WORD_W-1:0] widen(input logic [CB_W-1:0] counts,
                                              input logic            saturated);
    return {saturated,
            8'b0, counts[CB_EGR_PKTS  +: CB_PKTS_W],
            8'b0, counts[CB_EGR_BYTES +: CB_BYTES_W],
            8'b0, counts[CB_ING_PKTS  +: CB_PKTS_W],
            8'b0, counts[CB_ING_BYTES +: CB_BYTES_W]};
  endfunction

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------
  // Records leave through two slots that are read in turn, and snap_tdata is
  // the head slot through one mux. snap_tready then loads only the slot flags
  // and the read side, and no data flop waits on it. The read side is kept
  // in four copies that each select a quarter of the record.
  logic               record_valid;
  logic [255:0]       record_data;
  logic               record_last;
  logic               record_move;

  logic [1:0]         slot_full;
  logic [1:0][255:0]  slot_data;
  logic [1:0]         slot_last;
  logic               write_side;
  logic [3:0]         read_side;
  logic               pop;

  assign record_move = record_valid && !slot_full[write_side];
  assign snap_tvalid = |slot_full;
  assign pop         = snap_tvalid && snap_tready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_full  <= '0;
      write_side <= 1'b0;
      read_side  <= '0;
    end else begin
      if (record_move) begin
        slot_full[write_side] <= 1'b1;
        write_side            <= !write_side;
      end
      if (pop) begin
        slot_full[read_side[0]] <= 1'b0;
        read_side               <= ~read_side;
      end
    end
  end

  // An empty slot follows the record register, so only its flag decides
  // what it keeps
  always_ff @(posedge gclk) begin
    for (int side = 0; side < 2; side++)
      if (!slot_full[side])
        slot_data[side] <= record_data;
  end

  always_ff @(posedge gclk) begin
    if (rst)
      slot_last <= '0;
    else
      for (int side = 0; side < 2; side++)
        if (!slot_full[side])
          slot_last[side] <= record_last;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_output
    assign snap_tdata[64 * quarter +: 64] = slot_data[read_side[quarter]][64 * quarter +: 64];
  end

  assign snap_tlast = slot_last[read_side[0]];

  // ---------------------------------------------------------------------------
  // FLOW records
  // ---------------------------------------------------------------------------
  // A granted FLOW record waits in a hold register before the record
  // register, so the round-robin choice loads only the hold register.
  logic [SLICES-1:0] flow_grant;
  logic [1:0]        flow_turn;
  logic              record_free;

  logic              hold_valid;
  logic              hold_move;
  logic              hold_free;
  logic [1:0]        hold_port;
  logic [8:0]        hold_index;
  logic              hold_sat;
  logic [CB_W-1:0]   hold_counts;

  assign record_free = !record_valid || record_move;
  assign hold_move   = hold_valid && record_free;
  assign hold_free   = !hold_valid || hold_move;

  always_comb begin
    flow_grant = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      logic [1:0] slice;
      slice = flow_turn + 2'(k);
      if (phase == WAIT && hold_free && flow_valid[slice]) begin
        flow_grant        = '0;
        flow_grant[slice] = 1'b1;
      end
    end
  end

  assign flow_ready = flow_grant;

  always_ff @(posedge gclk) begin
    if (rst)
      hold_valid <= 1'b0;
    else if (|flow_grant)
      hold_valid <= 1'b1;
    else if (hold_move)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (flow_grant[s]) begin
        hold_port   <= 2'(s);
        hold_index  <= flow_data[s][UP_INDEX_LSB +: 9];
        hold_sat    <= flow_data[s][UP_SATURATED];
        hold_counts <= flow_data[s][CB_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion of the old epoch
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]       done_seen;
  logic [SLICES-1:0][9:0]  flow_count;
  logic [SLICES-1:0]       flow_complete;
  logic [1:0]              settle;

  for (genvar s = 0; s < SLICES; s++) begin : g_complete
    assign flow_complete[s] = flow_count[s] == 10'(FLOW_ENTRIES);
  end

  // ---------------------------------------------------------------------------
  // Tier reads
  // ---------------------------------------------------------------------------
  logic [9:0]               entry;
  logic                     request;
  logic [$clog2(TIERS)-1:0] request_tier;
  logic                     outstanding;
  logic                     cleared_wait;
  logic                     cleared_pending;
  logic [11:0]              record_count;
  logic                     last_entry;
  logic                     issue;
  logic [1:0]               record_kind;
  logic [9:0]               record_entry;

  always_comb begin
    last_entry = 1'b0;
    case (phase)
      VF:         last_entry = entry == 10'(VF_ENTRIES - 1);
      TENANT:     last_entry = entry == 10'(TENANT_ENTRIES - 1);
      PORT_CLASS: last_entry = entry == 10'(SLICES * PC_ENTRIES - 1);
      CLEARED:    last_entry = entry == 10'd3;
      default:    last_entry = 1'b0;
    endcase
  end

  assign issue = !request && !outstanding && !cleared_read && !cleared_wait && !cleared_pending && !record_valid;

  always_comb begin
    tier_valid = '0;
    tier_valid[request_tier] = request;
  end

  // Tier responses padded to a power of two, so the select never reads
  // past the end of the array
  localparam int TIER_SLOTS = 2 ** $clog2(TIERS);

  logic [TIER_SLOTS-1:0]             slot_ready;
  logic [TIER_SLOTS-1:0][WORD_W-1:0] slot_word;

  assign slot_ready = TIER_SLOTS'(tier_ready);
  assign slot_word  = (TIER_SLOTS * WORD_W)'(tier_rsp_word);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      phase           <= IDLE;
      busy            <= 1'b0;
      old_parity      <= 1'b1;
      done_seen       <= '0;
      flow_count      <= '0;
      flow_turn       <= '0;
      settle          <= '0;
      entry           <= '0;
      request         <= 1'b0;
      outstanding     <= 1'b0;
      cleared_wait    <= 1'b0;
      cleared_pending <= 1'b0;
      cleared_read    <= 1'b0;
      record_valid    <= 1'b0;
      record_count    <= '0;
      saturated_seen  <= 1'b0;
    end else begin
      cleared_read   <= 1'b0;
      saturated_seen <= 1'b0;

      if (record_move)
        record_valid <= 1'b0;

      // Tier request handshake and response
      if (request && slot_ready[request_tier]) begin
        request     <= 1'b0;
        outstanding <= 1'b1;
      end
      if (outstanding && |tier_rsp_valid) begin
        outstanding  <= 1'b0;
        record_valid <= 1'b1;
        record_count <= record_count + 1'b1;
        saturated_seen <= slot_word[request_tier][TW_SAT_BIT];
      end
      // The cleared totals register the read request, so their word is
      // ready two cycles after it
      cleared_wait    <= cleared_read;
      cleared_pending <= cleared_wait;
      if (cleared_pending) begin
        record_valid    <= 1'b1;
        record_count    <= record_count + 1'b1;
        saturated_seen  <= cleared_word[TW_SAT_BIT];
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase        <= WAIT;
            busy         <= 1'b1;
            old_parity   <= start_epoch[0];
            done_seen    <= '0;
            flow_count   <= '0;
            settle       <= '0;
            record_count <= '0;
          end
        end

        WAIT: begin
          for (int s = 0; s < SLICES; s++) begin
            if (done_valid[s] && done_parity[s] == old_parity)
              done_seen[s] <= 1'b1;
            if (flow_grant[s]) begin
              flow_count[s] <= flow_count[s] + 1'b1;
              flow_turn     <= 2'(s + 1);
            end
          end
          if (hold_move) begin
            record_valid   <= 1'b1;
            record_count   <= record_count + 1'b1;
            saturated_seen <= hold_sat;
          end

          // Spills of the old epoch may still be on their way to a tier
          // when the last marker arrives, so the flag must stay low for
          // three cycles in a row.
          if (&done_seen && &flow_complete && !hold_valid && !old_work) begin
            settle <= settle + 1'b1;
            if (settle == 2'd3) begin
              phase <= VF;
              entry <= '0;
            end
          end else begin
            settle <= '0;
          end
        end

        VF, TENANT, PORT_CLASS: begin
          if (issue) begin
            request <= 1'b1;
            entry   <= entry + 1'b1;
            if (phase == VF)
              request_tier <= $bits(request_tier)'(int'(entry) % TOP_VF_BANKS);
            else if (phase == TENANT)
              request_tier <= $bits(request_tier)'(TOP_VF_BANKS + int'(entry) % TOP_TENANT_BANKS);
            else
              request_tier <= $bits(request_tier)'(PC_TIER);
            if (last_entry) begin
              entry <= '0;
              phase <= phase == VF ? TENANT : phase == TENANT ? PORT_CLASS : CLEARED;
            end
          end
        end

        CLEARED: begin
          if (issue && !cleared_busy) begin
            cleared_read    <= 1'b1;
            entry           <= entry + 1'b1;
            if (last_entry)
              phase <= TRAILER;
          end
        end

        TRAILER: begin
          if (issue) begin
            record_valid <= 1'b1;
            phase        <= FINISH;
          end
        end

        // The trailer has left once the record register and both slots
        // are empty
        default: begin
          if (!record_valid && slot_full == 2'b00) begin
            phase <= IDLE;
            busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request address and record contents
  // ---------------------------------------------------------------------------
  assign cleared_level = record_entry[1:0];

  always_ff @(posedge gclk) begin
    if (phase == IDLE && start)
      epoch <= start_epoch;

    if (issue && (phase == VF || phase == TENANT || phase == PORT_CLASS)) begin
      record_entry <= entry;
      record_kind  <= phase == VF ? 2'd0 : phase == TENANT ? 2'd1 : 2'd2;
      if (phase == VF)
        tier_addr <= {old_parity, 7'(entry / TOP_VF_BANKS)};
      else if (phase == TENANT)
        tier_addr <= {old_parity, 7'(entry / TOP_TENANT_BANKS)};
      else
        tier_addr <= {2'b00, old_parity, entry[4:0]};
    end
    if (issue && phase == CLEARED)
      record_entry <= entry;

    if (hold_move) begin
      record_data <= make_record(widen(hold_counts, hold_sat), REC_FLOW, hold_port, 16'(hold_index), epoch);
      record_last <= 1'b0;
    end

    // The record register follows the selected tier's response word for as
    // long as a read is outstanding, so the response strobe enables none of
    // its bits. Only the word of the strobe cycle is kept, because the read
    // ends on that edge and no other source loads the register meanwhile.
    if (outstanding) begin
      record_last <= 1'b0;
      case (record_kind)
        2'd0:    record_data <= make_record(slot_word[request_tier], REC_VF, 2'd0,
                                            16'(record_entry), epoch);
        2'd1:    record_data <= make_record(slot_word[request_tier], REC_TENANT, 2'd0,
                                            16'(record_entry), epoch);
        default: record_data <= make_record(slot_word[request_tier], REC_PC, record_entry[4:3],
                                            16'(record_entry[2:0]), epoch);
      endcase
    end

    if (cleared_pending) begin
      record_data <= make_record(cleared_word, REC_CLEARED, 2'd0, 16'(record_entry[1:0]), epoch);
      record_last <= 1'b0;
    end

    if (phase == TRAILER && issue) begin
      record_data <= make_record(WORD_W'(record_count), REC_TRAILER, 2'd0, 16'd0, epoch);
      record_last <= 1'b1;
    end

    if (rst)
      record_last <= 1'b0;
  end

endmodule
