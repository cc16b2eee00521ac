// =============================================================================
// kerrera_ctr.sv  --  usage-billing counter block, top level
// =============================================================================

module kerrera_ctr
  import ctr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         ev0_ing_valid,
  output logic         ev0_ing_ready,
  input  logic [63:0]  ev0_ing_data,
  input  logic         ev0_egr_valid,
  output logic         ev0_egr_ready,
  input  logic [63:0]  ev0_egr_data,
  input  logic         ev1_ing_valid,
  output logic         ev1_ing_ready,
  input  logic [63:0]  ev1_ing_data,
  input  logic         ev1_egr_valid,
  output logic         ev1_egr_ready,
  input  logic [63:0]  ev1_egr_data,
  input  logic         ev2_ing_valid,
  output logic         ev2_ing_ready,
  input  logic [63:0]  ev2_ing_data,
  input  logic         ev2_egr_valid,
  output logic         ev2_egr_ready,
  input  logic [63:0]  ev2_egr_data,
  input  logic         ev3_ing_valid,
  output logic         ev3_ing_ready,
  input  logic [63:0]  ev3_ing_data,
  input  logic         ev3_egr_valid,
  output logic         ev3_egr_ready,
  input  logic [63:0]  ev3_egr_data,
  output logic         snap_tvalid,
  input  logic         snap_tready,
  output logic [255:0] snap_tdata,
  output logic         snap_tlast,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  localparam int TIERS   = TOP_VF_BANKS + TOP_TENANT_BANKS + 1;
  localparam int PC_TIER = TIERS - 1;
  localparam int WORD_W  = TW_COUNT_W + 1;
  localparam int DESTS   = TIERS + 1;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst;
  logic ring_rst;

  ctr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  // The stream port has a synchronizer of its own, so the gate on its
  // handshake is a lightly loaded flop rather than the core reset tree.
  logic stream_rst;

  ctr_reset_sync u_stream_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (stream_rst)
  );

  ctr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (ring_rst)
  );

  // The top's own scan chains are stitched in layout
  assign scan_out[39:32] = '0;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                 slice_up_valid;
  logic [SLICES-1:0][UP_W-1:0]       slice_up_data;
  logic [SLICES-1:0][1:0]            slice_up_credit;

  logic [SLICES-1:0]                 ctl_req_valid;
  logic [SLICES-1:0]                 ctl_req_ready;
  logic [SLICES-1:0][CTL_REQ_W-1:0]  ctl_req_data;
  logic [SLICES-1:0]                 ctl_rsp_valid;
  logic [SLICES-1:0][CTL_RSP_W-1:0]  ctl_rsp_data;
  logic                              ctl_epoch;
  logic [SLICES-1:0]                 ctl_init_done;

  ctr_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .ing_valid     (ev0_ing_valid),
    .ing_ready     (ev0_ing_ready),
    .ing_data      (ev0_ing_data),
    .egr_valid     (ev0_egr_valid),
    .egr_ready     (ev0_egr_ready),
    .egr_data      (ev0_egr_data),
    .up_valid      (slice_up_valid[0]),
    .up_data       (slice_up_data[0]),
    .up_credit     (slice_up_credit[0]),
    .ctl_req_valid (ctl_req_valid[0]),
    .ctl_req_ready (ctl_req_ready[0]),
    .ctl_req_data  (ctl_req_data[0]),
    .ctl_rsp_valid (ctl_rsp_valid[0]),
    .ctl_rsp_data  (ctl_rsp_data[0]),
    .ctl_epoch     (ctl_epoch),
    .ctl_init_done (ctl_init_done[0])
  );

  ctr_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .ing_valid     (ev1_ing_valid),
    .ing_ready     (ev1_ing_ready),
    .ing_data      (ev1_ing_data),
    .egr_valid     (ev1_egr_valid),
    .egr_ready     (ev1_egr_ready),
    .egr_data      (ev1_egr_data),
    .up_valid      (slice_up_valid[1]),
    .up_data       (slice_up_data[1]),
    .up_credit     (slice_up_credit[1]),
    .ctl_req_valid (ctl_req_valid[1]),
    .ctl_req_ready (ctl_req_ready[1]),
    .ctl_req_data  (ctl_req_data[1]),
    .ctl_rsp_valid (ctl_rsp_valid[1]),
    .ctl_rsp_data  (ctl_rsp_data[1]),
    .ctl_epoch     (ctl_epoch),
    .ctl_init_done (ctl_init_done[1])
  );

  ctr_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .ing_valid     (ev2_ing_valid),
    .ing_ready     (ev2_ing_ready),
    .ing_data      (ev2_ing_data),
    .egr_valid     (ev2_egr_valid),
    .egr_ready     (ev2_egr_ready),
    .egr_data      (ev2_egr_data),
    .up_valid      (slice_up_valid[2]),
    .up_data       (slice_up_data[2]),
    .up_credit     (slice_up_credit[2]),
    .ctl_req_valid (ctl_req_valid[2]),
    .ctl_req_ready (ctl_req_ready[2]),
    .ctl_req_data  (ctl_req_data[2]),
    .ctl_rsp_valid (ctl_rsp_valid[2]),
    .ctl_rsp_data  (ctl_rsp_data[2]),
    .ctl_epoch     (ctl_epoch),
    .ctl_init_done (ctl_init_done[2])
  );

  ctr_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .ing_valid     (ev3_ing_valid),
    .ing_ready     (ev3_ing_ready),
    .ing_data      (ev3_ing_data),
    .egr_valid     (ev3_egr_valid),
    .egr_ready     (ev3_egr_ready),
    .egr_data      (ev3_egr_data),
    .up_valid      (slice_up_valid[3]),
    .up_data       (slice_up_data[3]),
    .up_credit     (slice_up_credit[3]),
    .ctl_req_valid (ctl_req_valid[3]),
    .ctl_req_ready (ctl_req_ready[3]),
    .ctl_req_data  (ctl_req_data[3]),
    .ctl_rsp_valid (ctl_rsp_valid[3]),
    .ctl_rsp_data  (ctl_rsp_data[3]),
    .ctl_epoch     (ctl_epoch),
    .ctl_init_done (ctl_init_done[3])
  );

  // ---------------------------------------------------------------------------
  // Control port stages
  // ---------------------------------------------------------------------------
  // Each slice's control port is registered in both directions beside the
  // slice, because the top control sits at the north edge.
  logic [SLICES-1:0]                 control_req_valid;
  logic [SLICES-1:0]                 control_req_ready;
  logic [CTL_REQ_W-1:0]              control_req_data;
  logic [SLICES-1:0]                 control_rsp_valid;
  logic [SLICES-1:0][CTL_RSP_W-1:0]  control_rsp_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_control
    // The stage holds a request until the slice takes it, and ready is the
    // slice's own flop sampled beside it, so the valid falls on the edge of
    // the handshake and the slice never takes one request twice.
    always_ff @(posedge clk) begin
      if (rst)
        ctl_req_valid[s] <= 1'b0;
      else if (!ctl_req_valid[s])
        ctl_req_valid[s] <= control_req_valid[s];
      else if (ctl_req_ready[s])
        ctl_req_valid[s] <= 1'b0;
    end

    assign control_req_ready[s] = !ctl_req_valid[s];

    // The request data loads in every cycle without an enable. The top
    // control changes it only in its idle state, which it reaches after the
    // slice has taken the request.
    always_ff @(posedge clk)
      ctl_req_data[s] <= control_req_data;

    // The response data loads in every cycle and is used only with its valid
    always_ff @(posedge clk) begin
      if (rst)
        control_rsp_valid[s] <= 1'b0;
      else
        control_rsp_valid[s] <= ctl_rsp_valid[s];
    end

    always_ff @(posedge clk)
      control_rsp_data[s] <= ctl_rsp_data[s];
  end

  // ---------------------------------------------------------------------------
  // Up links and receive queues
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]            spill_valid;
  logic [SLICES-1:0][UP_W-1:0]  spill_data;
  logic [SLICES-1:0][DESTS:0]   spill_route;
  logic [SLICES-1:0]            spill_ready;
  logic [SLICES-1:0]            flow_valid;
  logic [SLICES-1:0][UP_W-1:0]  flow_data;
  logic [SLICES-1:0]            flow_ready;
  logic [SLICES-1:0]            rx_old_spill;
  logic                         old_parity;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic            link_valid;
    logic [UP_W-1:0] link_data;
    logic [1:0]      rx_credit;

    ctr_link_stage u_stage (
      .clk          (clk),
      .rst          (rst),
      .up_valid_in  (slice_up_valid[s]),
      .up_data_in   (slice_up_data[s]),
      .up_valid_out (link_valid),
      .up_data_out  (link_data),
      .credit_in    (rx_credit),
      .credit_out   (slice_up_credit[s])
    );

    ctr_uplink_rx u_rx (
      .clk         (clk),
      .rst         (rst),
      .up_valid    (link_valid),
      .up_data     (link_data),
      .up_credit   (rx_credit),
      .spill_valid (spill_valid[s]),
      .spill_data  (spill_data[s]),
      .spill_route (spill_route[s]),
      .spill_ready (spill_ready[s]),
      .flow_valid  (flow_valid[s]),
      .flow_data   (flow_data[s]),
      .flow_ready  (flow_ready[s]),
      .old_parity  (old_parity),
      .old_spill   (rx_old_spill[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Spill routing
  // ---------------------------------------------------------------------------
  logic [DESTS-1:0]            dest_valid;
  logic [DESTS-1:0]            dest_ready;
  logic [DESTS-1:0][6:0]       dest_row;
  logic [DESTS-1:0]            dest_parity;
  logic [DESTS-1:0][1:0]       dest_level;
  logic [DESTS-1:0][CB_W-1:0]  dest_counts;
  logic [SLICES-1:0]           done_valid;
  logic [SLICES-1:0]           done_parity;
  logic                        merge_old_spill;

  ctr_spill_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (spill_valid),
    .head_data   (spill_data),
    .head_route  (spill_route),
    .head_ready  (spill_ready),
    .dest_valid  (dest_valid),
    .dest_ready  (dest_ready),
    .dest_row    (dest_row),
    .dest_parity (dest_parity),
    .dest_level  (dest_level),
    .dest_counts (dest_counts),
    .done_valid  (done_valid),
    .done_parity (done_parity),
    .old_parity  (old_parity),
    .old_spill   (merge_old_spill)
  );

  // ---------------------------------------------------------------------------
  // Wide tiers: VF banks, tenant banks, port class
  // ---------------------------------------------------------------------------
  logic [TIERS-1:0]              tier_init_done;
  logic [TIERS-1:0][1:0]         tier_pending;
  logic [TIERS-1:0][WORD_W-1:0]  tier_rsp_word;

  logic [TIERS-1:0]              snap_tier_valid;
  logic [TIERS-1:0]              snap_tier_ready;
  logic [7:0]                    snap_tier_addr;
  logic [TIERS-1:0]              snap_tier_rsp_valid;

  logic [TIERS-1:0]              ctl_tier_valid;
  logic [TIERS-1:0]              ctl_tier_ready;
  logic [1:0]                    ctl_tier_op;
  logic [7:0]                    ctl_tier_addr;
  logic [WORD_W-1:0]             ctl_tier_wdata;
  logic [TIERS-1:0]              ctl_tier_rsp_valid;

  for (genvar t = 0; t < TIERS; t++) begin : g_tier
    localparam int ADDR_W = t == PC_TIER ? 6 : 8;

    ctr_wide_tier #(
      .ADDR_W (ADDR_W)
    ) u_tier (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .init_done      (tier_init_done[t]),
      .spill_valid    (dest_valid[t]),
      .spill_ready    (dest_ready[t]),
      .spill_row      (dest_row[t][ADDR_W-2:0]),
      .spill_parity   (dest_parity[t]),
      .spill_counts   (dest_counts[t]),
      .snap_valid     (snap_tier_valid[t]),
      .snap_ready     (snap_tier_ready[t]),
      .snap_addr      (snap_tier_addr[ADDR_W-1:0]),
      .snap_rsp_valid (snap_tier_rsp_valid[t]),
      .ctl_valid      (ctl_tier_valid[t]),
      .ctl_ready      (ctl_tier_ready[t]),
      .ctl_op         (ctl_tier_op),
      .ctl_addr       (ctl_tier_addr[ADDR_W-1:0]),
      .ctl_wdata      (ctl_tier_wdata),
      .ctl_rsp_valid  (ctl_tier_rsp_valid[t]),
      .rsp_word       (tier_rsp_word[t]),
      .pending        (tier_pending[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Cleared totals
  // ---------------------------------------------------------------------------
  logic              cleared_word_valid;
  logic              cleared_word_ready;
  logic [1:0]        cleared_word_level;
  logic              cleared_word_parity;
  logic [WORD_W-1:0] cleared_word_value;
  logic              cleared_read;
  logic [1:0]        cleared_read_level;
  logic [WORD_W-1:0] cleared_read_word;
  logic              cleared_busy;

  ctr_cleared_totals u_cleared (
    .clk          (clk),
    .rst          (rst),
    .spill_valid  (dest_valid[DESTS-1]),
    .spill_ready  (dest_ready[DESTS-1]),
    .spill_level  (dest_level[DESTS-1]),
    .spill_parity (dest_parity[DESTS-1]),
    .spill_counts (dest_counts[DESTS-1]),
    .word_valid   (cleared_word_valid),
    .word_ready   (cleared_word_ready),
    .word_level   (cleared_word_level),
    .word_parity  (cleared_word_parity),
    .word_value   (cleared_word_value),
    .read_valid   (cleared_read),
    .read_level   (cleared_read_level),
    .read_parity  (old_parity),
    .read_word    (cleared_read_word),
    .busy         (cleared_busy)
  );

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  logic        snap_start;
  logic [31:0] snap_epoch;
  logic        snap_busy;
  logic        snap_saturated;
  logic        snap_valid_q;
  logic        snap_ready_gated;
  logic        old_work;
  logic [TIERS-1:0] tier_old;

  for (genvar t = 0; t < TIERS; t++) begin : g_tier_old
    assign tier_old[t] = tier_pending[t][old_parity];
  end

  always_ff @(posedge clk) begin
    if (rst)
      old_work <= 1'b0;
    else
      old_work <= |rx_old_spill || merge_old_spill || |tier_old;
  end

  ctr_snapshot u_snapshot (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (snap_start),
    .start_epoch    (snap_epoch),
    .busy           (snap_busy),
    .old_parity     (old_parity),
    .saturated_seen (snap_saturated),
    .flow_valid     (flow_valid),
    .flow_data      (flow_data),
    .flow_ready     (flow_ready),
    .done_valid     (done_valid),
    .done_parity    (done_parity),
    .old_work       (old_work),
    .tier_valid     (snap_tier_valid),
    .tier_ready     (snap_tier_ready),
    .tier_addr      (snap_tier_addr),
    .tier_rsp_valid (snap_tier_rsp_valid),
    .tier_rsp_word  (tier_rsp_word),
    .cleared_read   (cleared_read),
    .cleared_level  (cleared_read_level),
    .cleared_word   (cleared_read_word),
    .cleared_busy   (cleared_busy),
    .snap_tvalid    (snap_valid_q),
    .snap_tready    (snap_ready_gated),
    .snap_tdata     (snap_tdata),
    .snap_tlast     (snap_tlast)
  );

  assign snap_tvalid      = snap_valid_q && !stream_rst;
  assign snap_ready_gated = snap_tready && !stream_rst;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic        core_req_ready;
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic [1:0]  core_rsp_status;
  logic [31:0] core_rsp_data;

  ctr_top_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .req_ready       (core_req_ready),
    .req_valid       (core_req_valid),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .rsp_valid       (core_rsp_valid),
    .rsp_status      (core_rsp_status),
    .rsp_data        (core_rsp_data),
    .ctl_epoch       (ctl_epoch),
    .snap_start      (snap_start),
    .snap_epoch      (snap_epoch),
    .snap_busy       (snap_busy),
    .snap_saturated  (snap_saturated),
    .slice_init_done (ctl_init_done),
    .tiers_init_done (&tier_init_done),
    .slice_req_valid (control_req_valid),
    .slice_req_ready (control_req_ready),
    .slice_req_data  (control_req_data),
    .slice_rsp_valid (control_rsp_valid),
    .slice_rsp_data  (control_rsp_data),
    .tier_valid      (ctl_tier_valid),
    .tier_ready      (ctl_tier_ready),
    .tier_op         (ctl_tier_op),
    .tier_addr       (ctl_tier_addr),
    .tier_wdata      (ctl_tier_wdata),
    .tier_rsp_valid  (ctl_tier_rsp_valid),
    .tier_rsp_word   (tier_rsp_word),
    .cleared_valid   (cleared_word_valid),
    .cleared_ready   (cleared_word_ready),
    .cleared_level   (cleared_word_level),
    .cleared_parity  (cleared_word_parity),
    .cleared_value   (cleared_word_value)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic        ring_req_valid;
  logic        ring_req_ready;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_valid;
  logic [1:0]  ring_rsp_status;
  logic [31:0] ring_rsp_data;
  logic        core_down;
  logic        ring_valid_q;

  ctr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid_q),
    .ring_out_data  (ring_out_data),
    .req_valid      (ring_req_valid),
    .req_ready      (ring_req_ready),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_status     (ring_rsp_status),
    .rsp_data       (ring_rsp_data),
    .core_down      (core_down)
  );

  assign ring_out_valid = ring_valid_q && !ring_rst;

  ctr_ring_bridge u_ring_bridge (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_status (ring_rsp_status),
    .ring_rsp_data   (ring_rsp_data),
    .core_down       (core_down),
    .clk             (clk),
    .rst             (rst),
    .core_ready      (core_req_ready),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_status (core_rsp_status),
    .core_rsp_data   (core_rsp_data)
  );

endmodule
