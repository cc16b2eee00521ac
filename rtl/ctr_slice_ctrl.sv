// =============================================================================
// ctr_slice_ctrl.sv  --  slice epoch, control port and status
// =============================================================================

module ctr_slice_ctrl
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Epoch and sweep
  input  logic                          ctl_epoch,
  output logic                          cur_parity,
  input  logic [1:0]                    skid_old,
  input  logic                          steer_old,
  output logic                          sweep_start,
  input  logic [2:0][BANKS-1:0]         bank_sweep_done,
  input  logic                          pc_sweep_done,
  output logic                          drain_start,
  output logic                          old_parity,
  input  logic                          drain_done,
  output logic                          done_request,
  input  logic                          done_sent,

  // Initialization
  input  logic [2:0][BANKS-1:0]         bank_init_done,
  input  logic                          wide_init_done,
  output logic                          init_done,

  // Control port
  input  logic                          ctl_req_valid,
  output logic                          ctl_req_ready,
  input  logic [143:0]                  ctl_req_data,
  output logic                          ctl_rsp_valid,
  output logic [129:0]                  ctl_rsp_data,

  // Unit control, shared fields
  output logic [1:0]                    unit_op,
  output logic [6:0]                    unit_row,
  output logic [63:0]                   unit_wdata,

  // Narrow banks
  output logic [2:0][BANKS-1:0]         bank_ctl_valid,
  input  logic [2:0][BANKS-1:0]         bank_ctl_ready,
  input  logic [2:0][BANKS-1:0]         bank_rsp_valid,
  input  logic [2:0][BANKS-1:0][63:0]   bank_rsp_data,
  input  logic [2:0][BANKS-1:0][1:0]    bank_rsp_status,

  // Port classes
  output logic                          pc_ctl_valid,
  input  logic                          pc_ctl_ready,
  output logic [2:0]                    pc_ctl_index,
  input  logic                          pc_rsp_valid,
  input  logic [63:0]                   pc_rsp_data,
  input  logic [1:0]                    pc_rsp_status,

  // Wide flow tier
  output logic                          wide_ctl_valid,
  input  logic                          wide_ctl_ready,
  output logic                          wide_ctl_parity,
  output logic [8:0]                    wide_ctl_index,
  output logic [127:0]                  wide_ctl_wdata,
  input  logic                          wide_rsp_valid,
  input  logic [127:0]                  wide_rsp_data,

  // Status sources
  input  logic [2:0][BANKS-1:0]         err_single,
  input  logic [2:0][BANKS-1:0]         err_double,
  input  logic [2:0][BANKS-1:0][6:0]    err_row,
  input  logic [1:0]                    refused,
  input  logic [63:0]                   refused_data,
  input  logic [BANKS-1:0]              saturated
);

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      init_done <= 1'b0;
    else
      init_done <= (&bank_init_done) && wide_init_done;
  end

  // ---------------------------------------------------------------------------
  // Epoch parity and sweep sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    EPOCH_IDLE,
    EPOCH_CLEAN,
    EPOCH_SWEEP,
    EPOCH_DRAIN,
    EPOCH_DONE
  } epoch_state_t;

  epoch_state_t epoch_state_q;
  logic         parity_q;
  logic         advance_q;
  logic [1:0]   settle_q;
  logic         all_swept;

  assign all_swept = (&bank_sweep_done) && pc_sweep_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_q  <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      parity_q <= ctl_epoch;
      if (ctl_epoch != parity_q)
        advance_q <= 1'b1;
      else if (epoch_state_q == EPOCH_IDLE && init_done)
        advance_q <= 1'b0;
    end
  end

  // The units' done levels fall a cycle or two after a start pulse, so each
  // wait begins only once settle_q has run out.
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_state_q <= EPOCH_IDLE;
      sweep_start   <= 1'b0;
      drain_start   <= 1'b0;
      settle_q      <= 2'd0;
    end else begin
      sweep_start <= 1'b0;
      drain_start <= 1'b0;
      if (settle_q != 2'd0)
        settle_q <= settle_q - 2'd1;
      case (epoch_state_q)
        EPOCH_IDLE: begin
          if (advance_q && init_done)
            epoch_state_q <= EPOCH_CLEAN;
        end
        EPOCH_CLEAN: begin
          if (!(|skid_old) && !steer_old) begin
            sweep_start   <= 1'b1;
            settle_q      <= 2'd3;
            epoch_state_q <= EPOCH_SWEEP;
          end
        end
        EPOCH_SWEEP: begin
          if ((settle_q == 2'd0) && all_swept) begin
            drain_start   <= 1'b1;
            settle_q      <= 2'd3;
            epoch_state_q <= EPOCH_DRAIN;
          end
        end
        EPOCH_DRAIN: begin
          if ((settle_q == 2'd0) && drain_done)
            epoch_state_q <= EPOCH_DONE;
        end
        default: begin
          if (done_sent)
            epoch_state_q <= EPOCH_IDLE;
        end
      endcase
    end
  end

  assign cur_parity   = parity_q;
  assign old_parity   = !parity_q;
  assign done_request = (epoch_state_q == EPOCH_DONE);

  // ---------------------------------------------------------------------------
  // Control request
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    REQ_IDLE,
    REQ_DECODE,
    REQ_ISSUE,
    REQ_RESPOND
  } req_state_t;

  req_state_t           req_state_q;
  logic                 ready_q;
  logic                 issued_q;
  logic [2:0]           req_op;
  logic [2:0]           req_target;
  logic                 req_parity;
  logic [8:0]           req_index;
  logic [127:0]         req_data;
  logic [143:0]         req_q;
  logic                 accept;
  logic                 unit_ready;
  logic                 unit_rsp_valid;
  logic [129:0]         unit_rsp;
  logic                 req_refused;
  logic                 req_local;
  logic [127:0]         status_word;
  logic [BANK_BITS-1:0] req_bank;

  assign accept = ctl_req_valid && ready_q;

  // Ready is high only in the idle state, and falls on the edge that
  // accepts, so the request register loads on ready alone and keeps the
  // request that was accepted. This keeps ctl_req_valid off its enable.
  always_ff @(posedge clk) begin
    if (ready_q)
      req_q <= ctl_req_data;
  end

  assign req_op     = req_q[CTL_OP_LSB +: 3];
  assign req_target = req_q[CTL_TGT_LSB +: 3];
  assign req_parity = req_q[CTL_PARITY];
  assign req_index  = req_q[CTL_INDEX_LSB +: 9];
  assign req_data   = req_q[CTL_DATA_LSB +: 128];
  assign req_bank   = req_index[BANK_BITS-1:0];

  // Refusal of bad ops, targets and indices
  always_comb begin
    req_refused = 1'b0;
    if (req_op == CTL_READ_STATUS) begin
      req_refused = (req_index > 9'd5);
    end else if (req_op > CTL_READ_STATUS) begin
      req_refused = 1'b1;
    end else begin
      case (req_target)
        TGT_FLOW:      req_refused = (10'(req_index) >= 10'(FLOW_ENTRIES));
        TGT_VF:        req_refused = (10'(req_index) >= 10'(VF_ENTRIES));
        TGT_TENANT:    req_refused = (10'(req_index) >= 10'(TENANT_ENTRIES));
        TGT_PC:        req_refused = (10'(req_index) >= 10'(PC_ENTRIES));
        TGT_FLOW_WIDE: req_refused = (10'(req_index) >= 10'(FLOW_ENTRIES));
        default:       req_refused = 1'b1;
      endcase
    end
  end

  assign req_local = req_refused || (req_op == CTL_READ_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_state_q <= REQ_IDLE;
      issued_q    <= 1'b0;
    end else begin
      case (req_state_q)
        REQ_IDLE: begin
          if (accept)
            req_state_q <= REQ_DECODE;
        end
        REQ_DECODE: begin
          issued_q    <= 1'b0;
          req_state_q <= req_local ? REQ_RESPOND : REQ_ISSUE;
        end
        REQ_ISSUE: begin
          if (unit_ready)
            issued_q <= 1'b1;
          if (unit_rsp_valid)
            req_state_q <= REQ_RESPOND;
        end
        default: begin
          req_state_q <= REQ_IDLE;
        end
      endcase
    end
  end

  // Ready rises in the idle state once init is done, and a request seen
  // while it is high drops it. Init done never falls outside reset, so
  // ctl_req_valid passes one select on its way to the flop.
  logic ready_rise;

  assign ready_rise = init_done && (req_state_q == REQ_IDLE || req_state_q == REQ_RESPOND);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_q ? !ctl_req_valid : ready_rise;
  end

  assign ctl_req_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Unit requests
  // ---------------------------------------------------------------------------
  logic issuing;

  assign issuing    = (req_state_q == REQ_ISSUE) && !issued_q;
  assign unit_op    = req_op[1:0];
  assign unit_row   = 7'(req_index >> BANK_BITS);
  assign unit_wdata = req_data[63:0];

  for (genvar level = 0; level < 3; level++) begin : g_level
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign bank_ctl_valid[level][bank] = issuing && (req_target == 3'(level))
                                        && (req_bank == BANK_BITS'(bank));
    end
  end

  assign pc_ctl_valid    = issuing && (req_target == TGT_PC);
  assign pc_ctl_index    = req_index[2:0];
  assign wide_ctl_valid  = issuing && (req_target == TGT_FLOW_WIDE);
  assign wide_ctl_parity = req_parity;
  assign wide_ctl_index  = req_index;
  assign wide_ctl_wdata  = req_data;

  assign unit_ready = (|(bank_ctl_valid & bank_ctl_ready))
                   || (pc_ctl_valid && pc_ctl_ready)
                   || (wide_ctl_valid && wide_ctl_ready);

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // One request is out at a time, so at most one unit answers and the
  // answers are merged by an OR of the valid ones instead of a priority chain.
  always_comb begin
    unit_rsp_valid = (|bank_rsp_valid) || pc_rsp_valid || wide_rsp_valid;
    unit_rsp       = '0;
    for (int level = 0; level < 3; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_rsp_valid[level][bank])
          unit_rsp = unit_rsp | {bank_rsp_status[level][bank], 64'd0, bank_rsp_data[level][bank]};
      end
    end
    if (pc_rsp_valid)
      unit_rsp = unit_rsp | {pc_rsp_status, 64'd0, pc_rsp_data};
    if (wide_rsp_valid)
      unit_rsp = unit_rsp | {RSP_OK, wide_rsp_data};
  end

  always_ff @(posedge clk) begin
    if (rst)
      ctl_rsp_valid <= 1'b0;
    else
      ctl_rsp_valid <= ((req_state_q == REQ_DECODE) && req_local)
                    || ((req_state_q == REQ_ISSUE) && unit_rsp_valid);
  end

  always_ff @(posedge clk) begin
    if (req_state_q == REQ_DECODE)
      ctl_rsp_data <= req_refused ? {RSP_REFUSED, 128'd0} : {RSP_OK, status_word};
    else if (unit_rsp_valid)
      ctl_rsp_data <= unit_rsp;
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  // Event pulses are registered, counted in the next cycle and added in the
  // one after, so the twelve-way count, the 32-bit add and its saturation
  // each have a cycle of their own.
  logic [2:0][BANKS-1:0]      single_q;
  logic [2:0][BANKS-1:0]      double_q;
  logic [2:0][BANKS-1:0][6:0] row_q;
  logic [1:0]                 refused_q;
  logic [BANKS-1:0]           saturated_q;
  logic [4:0]                 single_count;
  logic [4:0]                 double_count;
  logic [4:0]                 saturated_count;
  logic [4:0]                 single_count_q;
  logic [4:0]                 double_count_q;
  logic [4:0]                 refused_count_q;
  logic [4:0]                 saturated_count_q;
  logic [31:0]                single_total_q;
  logic [31:0]                double_total_q;
  logic [31:0]                refused_total_q;
  logic [31:0]                saturated_total_q;
  logic [12:0]                error_log_q;
  logic [63:0]                refused_event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      single_q    <= '0;
      double_q    <= '0;
      refused_q   <= '0;
      saturated_q <= '0;
    end else begin
      single_q    <= err_single;
      double_q    <= err_double;
      refused_q   <= refused;
      saturated_q <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= err_row;
  end

  always_comb begin
    single_count    = '0;
    double_count    = '0;
    saturated_count = '0;
    for (int bank = 0; bank < BANKS; bank++)
      saturated_count = saturated_count + 5'(saturated_q[bank]);
    for (int level = 0; level < 3; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        single_count = single_count + 5'(single_q[level][bank]);
        double_count = double_count + 5'(double_q[level][bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_count_q    <= '0;
      double_count_q    <= '0;
      refused_count_q   <= '0;
      saturated_count_q <= '0;
    end else begin
      single_count_q    <= single_count;
      double_count_q    <= double_count;
      refused_count_q   <= 5'(refused_q[0]) + 5'(refused_q[1]);
      saturated_count_q <= saturated_count;
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] total,
                                                 input logic [4:0]  amount);
    logic [32:0] wide;
    wide = {1'b0, total} + 33'(amount);
    return wide[32] ? 32'hffff_ffff : wide[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      single_total_q    <= '0;
      double_total_q    <= '0;
      refused_total_q   <= '0;
      saturated_total_q <= '0;
    end else begin
      single_total_q    <= saturating_add(single_total_q, single_count_q);
      double_total_q    <= saturating_add(double_total_q, double_count_q);
      refused_total_q   <= saturating_add(refused_total_q, refused_count_q);
      saturated_total_q <= saturating_add(saturated_total_q, saturated_count_q);
    end
  end

  // Error log keeps the newest error. Within one cycle a double error wins,
  // then the lowest level and bank. Each level first picks its own error,
  // and the three picks are ranked a cycle later.
  logic [2:0]       level_load_q;
  logic [2:0][9:0]  level_word_q;

  for (genvar level = 0; level < 3; level++) begin : g_log_level
    logic        load;
    logic [9:0]  word;

    always_comb begin
      load = 1'b0;
      word = '0;
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        if (single_q[level][bank]) begin
          load = 1'b1;
          word = {1'b0, 9'({row_q[level][bank], BANK_BITS'(bank)})};
        end
      end
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        if (double_q[level][bank]) begin
          load = 1'b1;
          word = {1'b1, 9'({row_q[level][bank], BANK_BITS'(bank)})};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        level_load_q[level] <= 1'b0;
      else
        level_load_q[level] <= load;
    end

    always_ff @(posedge clk) begin
      level_word_q[level] <= word;
    end
  end

  // Ranking of the level picks ({double, index})
  logic        log_load;
  logic [12:0] log_word;

  always_comb begin
    log_load = 1'b0;
    log_word = '0;
    for (int level = 2; level >= 0; level--) begin
      if (level_load_q[level] && !level_word_q[level][9]) begin
        log_load = 1'b1;
        log_word = {1'b1, 1'b0, level_word_q[level][8:0], 2'(level)};
      end
    end
    for (int level = 2; level >= 0; level--) begin
      if (level_load_q[level] && level_word_q[level][9]) begin
        log_load = 1'b1;
        log_word = {1'b1, 1'b1, level_word_q[level][8:0], 2'(level)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      error_log_q <= '0;
    else if (log_load)
      error_log_q <= log_word;
  end

  always_ff @(posedge clk) begin
    if (rst)
      refused_event_q <= '0;
    else if (|refused)
      refused_event_q <= refused_data;
  end

  always_comb begin
    case (req_index[2:0])
      3'd0:    status_word = 128'(single_total_q);
      3'd1:    status_word = 128'(double_total_q);
      3'd2:    status_word = 128'(refused_total_q);
      3'd3:    status_word = 128'(error_log_q);
      3'd4:    status_word = 128'(refused_event_q);
      default: status_word = 128'(saturated_total_q);
    endcase
  end

endmodule
