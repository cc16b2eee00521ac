// =============================================================================
// ctr_slice.sv  --  per-port counter slice partition
// =============================================================================

module ctr_slice
  import ctr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_data,
  input  logic         egr_valid,
  output logic         egr_ready,
  input  logic [63:0]  egr_data,
  output logic         up_valid,
  output logic [143:0] up_data,
  input  logic [1:0]   up_credit,
  input  logic         ctl_req_valid,
  output logic         ctl_req_ready,
  input  logic [143:0] ctl_req_data,
  output logic         ctl_rsp_valid,
  output logic [129:0] ctl_rsp_data,
  input  logic         ctl_epoch,
  output logic         ctl_init_done
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst;

  ctr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  // Port gate
  // The handshake flops clear only at the first edge in reset, so a second
  // synchronizer beside the ports masks them from the moment rst_n falls.
  // It drives nothing else, which keeps each handshake output one gate
  // from a lightly loaded flop.
  logic port_rst;
  logic port_open;

  ctr_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (port_rst)
  );

  assign port_open = !port_rst;

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------
  logic cur_parity;
  logic old_parity;
  logic init_done;
  logic sweep_start;
  logic drain_start;
  logic drain_done;
  logic done_request;
  logic done_sent;

  // ---------------------------------------------------------------------------
  // Skid buffers
  // ---------------------------------------------------------------------------
  logic        ing_head_valid;
  logic [63:0] ing_head_data;
  logic        ing_head_stamp;
  logic        ing_head_bad;
  logic        ing_pop;
  logic        egr_head_valid;
  logic [63:0] egr_head_data;
  logic        egr_head_stamp;
  logic        egr_head_bad;
  logic        egr_pop;
  logic [1:0]  skid_old;
  logic        ing_ready_q;
  logic        egr_ready_q;

  ctr_skid u_ing_skid (
    .clk         (clk),
    .rst         (rst),
    .enable      (init_done),
    .cur_parity  (cur_parity),
    .in_valid    (ing_valid),
    .in_ready    (ing_ready_q),
    .in_data     (ing_data),
    .out_valid   (ing_head_valid),
    .out_data    (ing_head_data),
    .out_stamp   (ing_head_stamp),
    .out_bad     (ing_head_bad),
    .out_pop     (ing_pop),
    .old_pending (skid_old[0])
  );

  ctr_skid u_egr_skid (
    .clk         (clk),
    .rst         (rst),
    .enable      (init_done),
    .cur_parity  (cur_parity),
    .in_valid    (egr_valid),
    .in_ready    (egr_ready_q),
    .in_data     (egr_data),
    .out_valid   (egr_head_valid),
    .out_data    (egr_head_data),
    .out_stamp   (egr_head_stamp),
    .out_bad     (egr_head_bad),
    .out_pop     (egr_pop),
    .old_pending (skid_old[1])
  );

  assign ing_ready = ing_ready_q && port_open;
  assign egr_ready = egr_ready_q && port_open;

  // ---------------------------------------------------------------------------
  // Steering
  // ---------------------------------------------------------------------------
  logic [2:0][BANKS-1:0]        room2;
  logic [2:0][BANKS-1:0]        push0_valid;
  logic [2:0][BANKS-1:0][6:0]   push0_row;
  logic [2:0][BANKS-1:0]        push0_stamp;
  logic [2:0][BANKS-1:0][14:0]  push0_ing;
  logic [2:0][BANKS-1:0][14:0]  push0_egr;
  logic [2:0][BANKS-1:0]        push1_valid;
  logic [2:0][BANKS-1:0][6:0]   push1_row;
  logic [2:0][BANKS-1:0]        push1_stamp;
  logic [2:0][BANKS-1:0][14:0]  push1_ing;
  logic [2:0][BANKS-1:0][14:0]  push1_egr;
  logic                         pc_room;
  logic                         pc_hold;
  logic                         pc_push0_valid;
  logic [PC_ENTRIES-1:0]        pc_push0_hit;
  logic [2:0]                   pc_push0_index;
  logic                         pc_push0_stamp;
  logic [14:0]                  pc_push0_ing;
  logic [14:0]                  pc_push0_egr;
  logic                         pc_push1_valid;
  logic [PC_ENTRIES-1:0]        pc_push1_hit;
  logic [2:0]                   pc_push1_index;
  logic                         pc_push1_stamp;
  logic [14:0]                  pc_push1_ing;
  logic [14:0]                  pc_push1_egr;
  logic [1:0]                   refused;
  logic [63:0]                  refused_data;
  logic                         steer_old;

  ctr_steer u_steer (
    .clk            (clk),
    .rst            (rst),
    .cur_parity     (cur_parity),
    .ing_valid      (ing_head_valid),
    .ing_data       (ing_head_data),
    .ing_stamp      (ing_head_stamp),
    .ing_bad        (ing_head_bad),
    .ing_pop        (ing_pop),
    .egr_valid      (egr_head_valid),
    .egr_data       (egr_head_data),
    .egr_stamp      (egr_head_stamp),
    .egr_bad        (egr_head_bad),
    .egr_pop        (egr_pop),
    .room2          (room2),
    .pc_room        (pc_room),
    .pc_hold        (pc_hold),
    .push0_valid    (push0_valid),
    .push0_row      (push0_row),
    .push0_stamp    (push0_stamp),
    .push0_ing      (push0_ing),
    .push0_egr      (push0_egr),
    .push1_valid    (push1_valid),
    .push1_row      (push1_row),
    .push1_stamp    (push1_stamp),
    .push1_ing      (push1_ing),
    .push1_egr      (push1_egr),
    .pc_push0_valid (pc_push0_valid),
    .pc_push0_hit   (pc_push0_hit),
    .pc_push0_index (pc_push0_index),
    .pc_push0_stamp (pc_push0_stamp),
    .pc_push0_ing   (pc_push0_ing),
    .pc_push0_egr   (pc_push0_egr),
    .pc_push1_valid (pc_push1_valid),
    .pc_push1_hit   (pc_push1_hit),
    .pc_push1_index (pc_push1_index),
    .pc_push1_stamp (pc_push1_stamp),
    .pc_push1_ing   (pc_push1_ing),
    .pc_push1_egr   (pc_push1_egr),
    .refused        (refused),
    .refused_data   (refused_data),
    .old_pending    (steer_old)
  );

  // ---------------------------------------------------------------------------
  // Narrow banks
  // ---------------------------------------------------------------------------
  logic [1:0]                   unit_op;
  logic [6:0]                   unit_row;
  logic [63:0]                  unit_wdata;
  logic [2:0][BANKS-1:0]        bank_sweep_done;
  logic [2:0][BANKS-1:0]        bank_init_done;
  logic [2:0][BANKS-1:0]        bank_ctl_valid;
  logic [2:0][BANKS-1:0]        bank_ctl_ready;
  logic [2:0][BANKS-1:0]        bank_rsp_valid;
  logic [2:0][BANKS-1:0][63:0]  bank_rsp_data;
  logic [2:0][BANKS-1:0][1:0]   bank_rsp_status;
  logic [2:0][BANKS-1:0]        bank_spill_valid;
  logic [2:0][BANKS-1:0]        bank_spill_ready;
  logic [2:0][BANKS-1:0][143:0] bank_spill_data;
  logic [2:0][BANKS-1:0]        err_single;
  logic [2:0][BANKS-1:0]        err_double;
  logic [2:0][BANKS-1:0][6:0]   err_row;

  for (genvar level = 0; level < 3; level++) begin : g_level
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic old_pending;

      ctr_narrow_bank #(
        .ROWS  ((level == 2) ? TENANT_ROWS : FLOW_ROWS),
        .LEVEL (level),
        .BANK  (bank)
      ) u_bank (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cur_parity     (cur_parity),
        .push0_valid    (push0_valid[level][bank]),
        .push0_row      (push0_row[level][bank]),
        .push0_stamp    (push0_stamp[level][bank]),
        .push0_ing      (push0_ing[level][bank]),
        .push0_egr      (push0_egr[level][bank]),
        .push1_valid    (push1_valid[level][bank]),
        .push1_row      (push1_row[level][bank]),
        .push1_stamp    (push1_stamp[level][bank]),
        .push1_ing      (push1_ing[level][bank]),
        .push1_egr      (push1_egr[level][bank]),
        .room2          (room2[level][bank]),
        .sweep_start    (sweep_start),
        .sweep_done     (bank_sweep_done[level][bank]),
        .old_pending    (old_pending),
        .init_done      (bank_init_done[level][bank]),
        .ctl_valid      (bank_ctl_valid[level][bank]),
        .ctl_ready      (bank_ctl_ready[level][bank]),
        .ctl_op         (unit_op),
        .ctl_row        (unit_row),
        .ctl_wdata      (unit_wdata),
        .ctl_rsp_valid  (bank_rsp_valid[level][bank]),
        .ctl_rsp_data   (bank_rsp_data[level][bank]),
        .ctl_rsp_status (bank_rsp_status[level][bank]),
        .spill_valid    (bank_spill_valid[level][bank]),
        .spill_ready    (bank_spill_ready[level][bank]),
        .spill_data     (bank_spill_data[level][bank]),
        .err_single     (err_single[level][bank]),
        .err_double     (err_double[level][bank]),
        .err_row        (err_row[level][bank])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Flow spill routing
  // ---------------------------------------------------------------------------
  // Overflows and flushes of a narrow flow bank go to the wide bank of the
  // same number. Cleared values go up the link like every other level's.
  logic [BANKS-1:0] flow_cleared;
  logic [BANKS-1:0] wide_spill_valid;
  logic [BANKS-1:0] wide_spill_ready;
  logic [BANKS-1:0] up_flow_valid;
  logic [BANKS-1:0] up_flow_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_flow_route
    assign flow_cleared[bank]     = bank_spill_data[0][bank][UP_CLEARED];
    assign wide_spill_valid[bank] = bank_spill_valid[0][bank] && !flow_cleared[bank];
    assign up_flow_valid[bank]    = bank_spill_valid[0][bank] && flow_cleared[bank];
    assign bank_spill_ready[0][bank] = flow_cleared[bank] ? up_flow_ready[bank]
                                                          : wide_spill_ready[bank];
  end

  // ---------------------------------------------------------------------------
  // Port classes
  // ---------------------------------------------------------------------------
  logic         pc_sweep_done;
  logic         pc_ctl_valid;
  logic         pc_ctl_ready;
  logic [2:0]   pc_ctl_index;
  logic         pc_rsp_valid;
  logic [63:0]  pc_rsp_data;
  logic [1:0]   pc_rsp_status;
  logic         pc_spill_valid;
  logic         pc_spill_ready;
  logic [143:0] pc_spill_data;

  ctr_port_class u_port_class (
    .clk            (clk),
    .rst            (rst),
    .cur_parity     (cur_parity),
    .push0_valid    (pc_push0_valid),
    .push0_hit      (pc_push0_hit),
    .push0_index    (pc_push0_index),
    .push0_stamp    (pc_push0_stamp),
    .push0_ing      (pc_push0_ing),
    .push0_egr      (pc_push0_egr),
    .push1_valid    (pc_push1_valid),
    .push1_hit      (pc_push1_hit),
    .push1_index    (pc_push1_index),
    .push1_stamp    (pc_push1_stamp),
    .push1_ing      (pc_push1_ing),
    .push1_egr      (pc_push1_egr),
    .room           (pc_room),
    .hold           (pc_hold),
    .sweep_start    (sweep_start),
    .sweep_done     (pc_sweep_done),
    .ctl_valid      (pc_ctl_valid),
    .ctl_ready      (pc_ctl_ready),
    .ctl_op         (unit_op),
    .ctl_index      (pc_ctl_index),
    .ctl_wdata      (unit_wdata),
    .ctl_rsp_valid  (pc_rsp_valid),
    .ctl_rsp_data   (pc_rsp_data),
    .ctl_rsp_status (pc_rsp_status),
    .spill_valid    (pc_spill_valid),
    .spill_ready    (pc_spill_ready),
    .spill_data     (pc_spill_data)
  );

  // ---------------------------------------------------------------------------
  // Wide flow tier
  // ---------------------------------------------------------------------------
  logic                    wide_ctl_valid;
  logic                    wide_ctl_ready;
  logic                    wide_ctl_parity;
  logic [8:0]              wide_ctl_index;
  logic [127:0]            wide_ctl_wdata;
  logic                    wide_rsp_valid;
  logic [127:0]            wide_rsp_data;
  logic                    wide_clear_valid;
  logic                    wide_clear_ready;
  logic [143:0]            wide_clear_data;
  logic [BANKS-1:0]        record_valid;
  logic [BANKS-1:0]        record_ready;
  logic [BANKS-1:0][143:0] record_data;
  logic                    wide_init_done;
  logic [BANKS-1:0]        saturated;

  ctr_flow_wide u_flow_wide (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .spill_valid   (wide_spill_valid),
    .spill_ready   (wide_spill_ready),
    .spill_data    (bank_spill_data[0]),
    .drain_start   (drain_start),
    .drain_parity  (old_parity),
    .drain_done    (drain_done),
    .ctl_valid     (wide_ctl_valid),
    .ctl_ready     (wide_ctl_ready),
    .ctl_op        (unit_op),
    .ctl_parity    (wide_ctl_parity),
    .ctl_index     (wide_ctl_index),
    .ctl_wdata     (wide_ctl_wdata),
    .ctl_rsp_valid (wide_rsp_valid),
    .ctl_rsp_data  (wide_rsp_data),
    .clear_valid   (wide_clear_valid),
    .clear_ready   (wide_clear_ready),
    .clear_data    (wide_clear_data),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .init_done     (wide_init_done),
    .saturated     (saturated)
  );

  // ---------------------------------------------------------------------------
  // Up link
  // ---------------------------------------------------------------------------
  logic up_valid_q;

  ctr_uplink_tx u_uplink_tx (
    .clk          (clk),
    .rst          (rst),
    .vf_valid     (bank_spill_valid[1]),
    .vf_ready     (bank_spill_ready[1]),
    .vf_data      (bank_spill_data[1]),
    .tenant_valid (bank_spill_valid[2]),
    .tenant_ready (bank_spill_ready[2]),
    .tenant_data  (bank_spill_data[2]),
    .flow_valid   (up_flow_valid),
    .flow_ready   (up_flow_ready),
    .flow_data    (bank_spill_data[0]),
    .pc_valid     (pc_spill_valid),
    .pc_ready     (pc_spill_ready),
    .pc_data      (pc_spill_data),
    .wide_valid   (wide_clear_valid),
    .wide_ready   (wide_clear_ready),
    .wide_data    (wide_clear_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .done_request (done_request),
    .done_parity  (old_parity),
    .done_sent    (done_sent),
    .up_valid     (up_valid_q),
    .up_data      (up_data),
    .up_credit    (up_credit)
  );

  assign up_valid = up_valid_q && port_open;

  // ---------------------------------------------------------------------------
  // Slice control
  // ---------------------------------------------------------------------------
  logic ctl_req_ready_q;
  logic ctl_rsp_valid_q;

  ctr_slice_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .ctl_epoch       (ctl_epoch),
    .cur_parity      (cur_parity),
    .skid_old        (skid_old),
    .steer_old       (steer_old),
    .sweep_start     (sweep_start),
    .bank_sweep_done (bank_sweep_done),
    .pc_sweep_done   (pc_sweep_done),
    .drain_start     (drain_start),
    .old_parity      (old_parity),
    .drain_done      (drain_done),
    .done_request    (done_request),
    .done_sent       (done_sent),
    .bank_init_done  (bank_init_done),
    .wide_init_done  (wide_init_done),
    .init_done       (init_done),
    .ctl_req_valid   (ctl_req_valid),
    .ctl_req_ready   (ctl_req_ready_q),
    .ctl_req_data    (ctl_req_data),
    .ctl_rsp_valid   (ctl_rsp_valid_q),
    .ctl_rsp_data    (ctl_rsp_data),
    .unit_op         (unit_op),
    .unit_row        (unit_row),
    .unit_wdata      (unit_wdata),
    .bank_ctl_valid  (bank_ctl_valid),
    .bank_ctl_ready  (bank_ctl_ready),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_status (bank_rsp_status),
    .pc_ctl_valid    (pc_ctl_valid),
    .pc_ctl_ready    (pc_ctl_ready),
    .pc_ctl_index    (pc_ctl_index),
    .pc_rsp_valid    (pc_rsp_valid),
    .pc_rsp_data     (pc_rsp_data),
    .pc_rsp_status   (pc_rsp_status),
    .wide_ctl_valid  (wide_ctl_valid),
    .wide_ctl_ready  (wide_ctl_ready),
    .wide_ctl_parity (wide_ctl_parity),
    .wide_ctl_index  (wide_ctl_index),
    .wide_ctl_wdata  (wide_ctl_wdata),
    .wide_rsp_valid  (wide_rsp_valid),
    .wide_rsp_data   (wide_rsp_data),
    .err_single      (err_single),
    .err_double      (err_double),
    .err_row         (err_row),
    .refused         (refused),
    .refused_data    (refused_data),
    .saturated       (saturated)
  );

  assign ctl_req_ready = ctl_req_ready_q && port_open;
  assign ctl_rsp_valid = ctl_rsp_valid_q && port_open;
  assign ctl_init_done = init_done;

endmodule
