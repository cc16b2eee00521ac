// =============================================================================
// ctr_top_ctrl.sv  --  top registers, epoch and command execution
// =============================================================================

module ctr_top_ctrl
  import ctr_pkg::*;
#(
  localparam int TIERS  = TOP_VF_BANKS + TOP_TENANT_BANKS + 1,
  localparam int WORD_W = TW_COUNT_W + 1
) (
  input  logic                              clk,
  input  logic                              rst,

  // Requests from the ring bridge
  output logic                              req_ready,
  input  logic                              req_valid,
  input  logic                              req_write,
  input  logic [15:0]                       req_addr,
  input  logic [31:0]                       req_wdata,
  output logic                              rsp_valid,
  output logic [1:0]                        rsp_status,
  output logic [31:0]                       rsp_data,

  // Epoch and snapshot
  output logic                              ctl_epoch,
  output logic                              snap_start,
  output logic [31:0]                       snap_epoch,
  input  logic                              snap_busy,
  input  logic                              snap_saturated,
  input  logic [SLICES-1:0]                 slice_init_done,
  input  logic                              tiers_init_done,

  // Slice control ports
  output logic [SLICES-1:0]                 slice_req_valid,
  input  logic [SLICES-1:0]                 slice_req_ready,
  output logic [CTL_REQ_W-1:0]              slice_req_data,
  input  logic [SLICES-1:0]                 slice_rsp_valid,
  input  logic [SLICES-1:0][CTL_RSP_W-1:0]  slice_rsp_data,

  // Top tier control ports
  output logic [TIERS-1:0]                  tier_valid,
  input  logic [TIERS-1:0]                  tier_ready,
  output logic [1:0]                        tier_op,
  output logic [7:0]                        tier_addr,
  output logic [WORD_W-1:0]                 tier_wdata,
  input  logic [TIERS-1:0]                  tier_rsp_valid,
  input  logic [TIERS-1:0][WORD_W-1:0]      tier_rsp_word,

  // Cleared top tier values
  output logic                              cleared_valid,
  input  logic                              cleared_ready,
  output logic [1:0]                        cleared_level,
  output logic                              cleared_parity,
  output logic [WORD_W-1:0]                 cleared_value
);

  localparam logic [1:0] ST_DONE    = 2'd0;
  localparam logic [1:0] ST_REFUSED = 2'd1;
  localparam logic [1:0] ST_ERROR   = 2'd2;

  localparam logic [3:0] CMD_ADVANCE     = 4'd1;
  localparam logic [3:0] CMD_READ        = 4'd2;
  localparam logic [3:0] CMD_CLEAR       = 4'd3;
  localparam logic [3:0] CMD_RAW_WRITE   = 4'd4;
  localparam logic [3:0] CMD_READ_STATUS = 4'd5;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_EPOCH   = 16'h0001;
  localparam logic [15:0] ADDR_COMMAND = 16'h0002;
  localparam logic [15:0] ADDR_STATUS  = 16'h0003;

  typedef enum logic [2:0] {
    IDLE,
    SLICE_REQUEST,
    SLICE_RESPONSE,
    TIER_REQUEST,
    TIER_RESPONSE,
    CLEARED_ADD,
    SLICE_END
  } state_t;

  state_t       state;
  logic [31:0]  epoch;
  logic [255:0] data;
  logic         advance_refused;
  logic         saturated_seen;
  logic         init_done;

  logic [1:0]                  slice_sel;
  logic [$clog2(TIERS)-1:0]    tier_sel;
  logic [3:0]                  command_op;
  logic [1:0]                  clear_level;
  logic                        clear_parity;
  logic                        response_wide;
  logic                        follow_slice;
  logic                        follow_tier;

  assign ctl_epoch = epoch[0];

  // Tier responses padded to a power of two, so the select never reads
  // past the end of the array
  localparam int TIER_SLOTS = 2 ** $clog2(TIERS);

  logic [TIER_SLOTS-1:0]             slot_ready;
  logic [TIER_SLOTS-1:0]             slot_rsp_valid;
  logic [TIER_SLOTS-1:0][WORD_W-1:0] slot_word;

  assign slot_ready     = TIER_SLOTS'(tier_ready);
  assign slot_rsp_valid = TIER_SLOTS'(tier_rsp_valid);
  assign slot_word      = (TIER_SLOTS * WORD_W)'(tier_rsp_word);

  // Requests wait for the end of memory initialization
  assign req_ready = init_done;

  always_ff @(posedge clk) begin
    if (rst)
      init_done <= 1'b0;
    else
      init_done <= &slice_init_done && tiers_init_done;
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------
  logic [3:0] op;
  logic [3:0] target;
  logic [1:0] slice;
  logic       parity;
  logic [8:0] index;
  logic       index_ok;
  logic [2:0] slice_op;

  assign op     = req_wdata[3:0];
  assign target = req_wdata[7:4];
  assign slice  = req_wdata[9:8];
  assign parity = req_wdata[10];
  assign index  = req_wdata[24:16];

  always_comb begin
    case (target)
      4'd5:    index_ok = 32'(index) < VF_ENTRIES;
      4'd6:    index_ok = 32'(index) < TENANT_ENTRIES;
      default: index_ok = 32'(index) < SLICES * PC_ENTRIES;
    endcase
  end

  always_comb begin
    case (op)
      CMD_READ:      slice_op = CTL_READ;
      CMD_CLEAR:     slice_op = CTL_CLEAR;
      CMD_RAW_WRITE: slice_op = CTL_RAW_WRITE;
      default:       slice_op = CTL_READ_STATUS;
    endcase
  end

  logic [$clog2(TIERS)-1:0] tier_sel_next;
  logic [7:0]               tier_addr_next;

  logic [31:0] status_word;

  assign status_word = {28'd0, saturated_seen, advance_refused, snap_busy, init_done};

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      epoch           <= '0;
      advance_refused <= 1'b0;
      saturated_seen  <= 1'b0;
      rsp_valid       <= 1'b0;
      snap_start      <= 1'b0;
      slice_req_valid <= '0;
      tier_valid      <= '0;
      cleared_valid   <= 1'b0;
      follow_slice    <= 1'b0;
      follow_tier     <= 1'b0;
    end else begin
      rsp_valid  <= 1'b0;
      snap_start <= 1'b0;
      if (snap_saturated)
        saturated_seen <= 1'b1;

      case (state)
        IDLE: begin
          if (req_valid) begin
            rsp_valid  <= 1'b1;
            rsp_status <= ST_REFUSED;
            if (req_addr == ADDR_EPOCH && req_write && !snap_busy) begin
              epoch[31:1] <= req_wdata[31:1];
              rsp_status  <= ST_DONE;
            end else if (req_addr == ADDR_STATUS && req_write) begin
              if (req_wdata[2])
                advance_refused <= 1'b0;
              if (req_wdata[3])
                saturated_seen <= 1'b0;
              rsp_status <= ST_DONE;
            end else if (req_addr[15:3] == 13'h0002 && req_write) begin
              rsp_status <= ST_DONE;
            end else if (!req_write && (req_addr <= ADDR_STATUS && req_addr != ADDR_COMMAND
                                        || req_addr[15:3] == 13'h0002)) begin
              rsp_status <= ST_DONE;
            end else if (req_addr == ADDR_COMMAND && req_write) begin
              if (op == CMD_ADVANCE) begin
                if (snap_busy) begin
                  advance_refused <= 1'b1;
                end else begin
                  epoch      <= epoch + 1'b1;
                  snap_start <= 1'b1;
                  snap_epoch <= epoch;
                  rsp_status <= ST_DONE;
                end
              end else if (op == CMD_READ_STATUS
                           || (op >= CMD_READ && op <= CMD_RAW_WRITE && target <= 4'(TGT_FLOW_WIDE))) begin
                rsp_valid          <= 1'b0;
                slice_req_valid    <= '0;
                slice_req_valid[slice] <= 1'b1;
                state              <= SLICE_REQUEST;
              end else if (op >= CMD_READ && op <= CMD_RAW_WRITE && target >= 4'd5
                           && target <= 4'd7 && index_ok) begin
                rsp_valid <= 1'b0;
                tier_valid[tier_sel_next] <= 1'b1;
                state     <= TIER_REQUEST;
              end
            end
          end
        end

        SLICE_REQUEST: begin
          if (slice_req_ready[slice_sel]) begin
            slice_req_valid <= '0;
            follow_slice    <= command_op != CMD_RAW_WRITE;
            state           <= SLICE_RESPONSE;
          end
        end

        SLICE_RESPONSE: begin
          if (slice_rsp_valid[slice_sel]) begin
            follow_slice <= 1'b0;
            case (slice_rsp_data[slice_sel][129:128])
              RSP_ERROR:   rsp_status <= ST_ERROR;
              RSP_REFUSED: rsp_status <= ST_REFUSED;
              default:     rsp_status <= ST_DONE;
            endcase
            state <= SLICE_END;
          end
        end

        // DATA is settled by the response's status (below) before the
        // response is given, so a later read of DATA sees the settled words.
        SLICE_END: begin
          rsp_valid <= 1'b1;
          state     <= IDLE;
        end

        TIER_REQUEST: begin
          if (slot_ready[tier_sel]) begin
            tier_valid  <= '0;
            follow_tier <= command_op != CMD_RAW_WRITE;
            state       <= TIER_RESPONSE;
          end
        end

        TIER_RESPONSE: begin
          if (slot_rsp_valid[tier_sel]) begin
            follow_tier <= 1'b0;
            if (command_op == CMD_CLEAR) begin
              cleared_valid <= 1'b1;
              state         <= CLEARED_ADD;
            end else begin
              rsp_valid  <= 1'b1;
              rsp_status <= ST_DONE;
              state      <= IDLE;
            end
          end
        end

        default: begin
          if (cleared_ready) begin
            cleared_valid <= 1'b0;
            rsp_valid     <= 1'b1;
            rsp_status    <= ST_DONE;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields and data registers
  // ---------------------------------------------------------------------------
  always_comb begin
    case (target)
      4'd5: begin
        tier_sel_next  = $bits(tier_sel)'(int'(index) % TOP_VF_BANKS);
        tier_addr_next = {parity, 7'(index / TOP_VF_BANKS)};
      end
      4'd6: begin
        tier_sel_next  = $bits(tier_sel)'(TOP_VF_BANKS + int'(index) % TOP_TENANT_BANKS);
        tier_addr_next = {parity, 7'(index / TOP_TENANT_BANKS)};
      end
      default: begin
        tier_sel_next  = $bits(tier_sel)'(TIERS - 1);
        tier_addr_next = {2'b00, parity, index[4:0]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid) begin
      command_op     <= op;
      slice_sel      <= slice;
      tier_sel       <= tier_sel_next;
      tier_addr      <= tier_addr_next;
      tier_op        <= op == CMD_READ ? 2'd0 : op == CMD_CLEAR ? 2'd1 : 2'd2;
      clear_level    <= target[1:0] == 2'd1 ? LVL_VF : target[1:0] == 2'd2 ? LVL_TENANT : LVL_PC;
      clear_parity   <= parity;
      response_wide  <= op != CMD_READ_STATUS && target == 4'(TGT_FLOW_WIDE);
      slice_req_data <= {data[CB_W-1:0], index, parity, target[2:0], slice_op};
      if (req_write) begin
        rsp_data <= '0;
      end else begin
        case (req_addr)
          ADDR_ID:     rsp_data <= BLOCK_ID;
          ADDR_EPOCH:  rsp_data <= epoch;
          ADDR_STATUS: rsp_data <= status_word;
          default:     rsp_data <= data[32 * req_addr[2:0] +: 32];
        endcase
      end
      // Each DATA word is written under its own address compare. A variable
      // part-select here becomes a shift in a netlist, which some simulators
      // read past the end of the write data and then drop the write.
      if (req_write && req_addr[15:3] == 13'h0002)
        for (int word = 0; word < 8; word++)
          if (req_addr[2:0] == 3'(word))
            data[32 * word +: 32] <= req_wdata;
    end

    // DATA0-DATA3 follow the selected slice's response word while the
    // response is awaited, as DATA does for a tier below, so the response
    // strobe reaches only the state and the status. Its enables are flops
    // set on entry to the wait, because a decode of the command there missed
    // the clock. In the cycle after the response, its registered status
    // settles DATA: a refused command gets DATA0-DATA3 back from the copy
    // that went to the slice with the request, and any other but RAW_WRITE
    // clears DATA4-DATA7. So DATA takes only the words of a command that was
    // carried out.
    if (state == SLICE_RESPONSE)
      rsp_data <= '0;

    if (follow_slice)
      data[CB_W-1:0] <= response_wide ? slice_rsp_data[slice_sel][CB_W-1:0]
                                      : {64'd0, slice_rsp_data[slice_sel][63:0]};

    if (state == SLICE_END) begin
      if (rsp_status == ST_REFUSED)
        data[CB_W-1:0] <= slice_req_data[CTL_DATA_LSB +: CB_W];
      else if (command_op != CMD_RAW_WRITE)
        data[255:CB_W] <= '0;
    end

    // DATA follows the selected tier's response word while the response is
    // awaited, which keeps the response strobe off its enable. The tier took
    // its write data on acceptance, and the state leaves TIER_RESPONSE on the
    // strobe's edge, so the word of that cycle is the one kept.
    if (follow_tier)
      data <= 256'(slot_word[tier_sel]);

    if (state == TIER_RESPONSE && slot_rsp_valid[tier_sel])
      rsp_data <= '0;

    // The core reset clears DATA0-DATA7, as it does every register.
    if (rst)
      data <= '0;
  end

  assign tier_wdata     = data[WORD_W-1:0];
  assign cleared_level  = clear_level;
  assign cleared_parity = clear_parity;
  assign cleared_value  = data[WORD_W-1:0];

endmodule
