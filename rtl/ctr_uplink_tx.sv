// =============================================================================
// ctr_uplink_tx.sv  --  up-link message merge and credits
// =============================================================================

module ctr_uplink_tx
  import ctr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Class 0: spills
  input  logic [BANKS-1:0]         vf_valid,
  output logic [BANKS-1:0]         vf_ready,
  input  logic [BANKS-1:0][143:0]  vf_data,
  input  logic [BANKS-1:0]         tenant_valid,
  output logic [BANKS-1:0]         tenant_ready,
  input  logic [BANKS-1:0][143:0]  tenant_data,
  input  logic [BANKS-1:0]         flow_valid,
  output logic [BANKS-1:0]         flow_ready,
  input  logic [BANKS-1:0][143:0]  flow_data,
  input  logic                     pc_valid,
  output logic                     pc_ready,
  input  logic [143:0]             pc_data,
  input  logic                     wide_valid,
  output logic                     wide_ready,
  input  logic [143:0]             wide_data,

  // Class 1: FLOW records
  input  logic [BANKS-1:0]         record_valid,
  output logic [BANKS-1:0]         record_ready,
  input  logic [BANKS-1:0][143:0]  record_data,

  // Epoch end marker
  input  logic                     done_request,
  input  logic                     done_parity,
  output logic                     done_sent,

  // Link
  output logic                     up_valid,
  output logic [143:0]             up_data,
  input  logic [1:0]               up_credit
);

  localparam int OTHERS = BANKS + 2;

  // ---------------------------------------------------------------------------
  // Source groups
  // ---------------------------------------------------------------------------
  logic [3:0]        group_valid;
  logic [3:0][143:0] group_data;
  logic [3:0]        group_take;

  ctr_uplink_group #(.N(BANKS)) u_vf (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (vf_valid),
    .in_ready  (vf_ready),
    .in_data   (vf_data),
    .out_valid (group_valid[0]),
    .out_data  (group_data[0]),
    .out_take  (group_take[0])
  );

  ctr_uplink_group #(.N(BANKS)) u_tenant (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tenant_valid),
    .in_ready  (tenant_ready),
    .in_data   (tenant_data),
    .out_valid (group_valid[1]),
    .out_data  (group_data[1]),
    .out_take  (group_take[1])
  );

  ctr_uplink_group #(.N(OTHERS)) u_other (
    .clk       (clk),
    .rst       (rst),
    .in_valid  ({wide_valid, pc_valid, flow_valid}),
    .in_ready  ({wide_ready, pc_ready, flow_ready}),
    .in_data   ({wide_data, pc_data, flow_data}),
    .out_valid (group_valid[2]),
    .out_data  (group_data[2]),
    .out_take  (group_take[2])
  );

  ctr_uplink_group #(.N(BANKS)) u_record (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (group_valid[3]),
    .out_data  (group_data[3]),
    .out_take  (group_take[3])
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A flag beside each count says that a credit is left, so the send choice
  // never compares the count, and the count takes its increment or
  // decrement, both formed from the flops.
  logic [1:0][3:0] credit_q;
  logic [1:0]      credit_ok_q;
  logic [1:0]      sent;
  logic [3:0]      eligible;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_credit
    logic [3:0] credit_up;
    logic [3:0] credit_down;
    logic       returned;

    assign credit_up   = credit_q[class_index] + 4'd1;
    assign credit_down = credit_q[class_index] - 4'd1;
    assign returned    = up_credit[class_index];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q[class_index]    <= 4'(UP_CREDITS);
        credit_ok_q[class_index] <= 1'b1;
      end else if (returned && !sent[class_index]) begin
        credit_q[class_index]    <= credit_up;
        credit_ok_q[class_index] <= 1'b1;
      end else if (!returned && sent[class_index]) begin
        credit_q[class_index]    <= credit_down;
        credit_ok_q[class_index] <= credit_q[class_index] != 4'd1;
      end
    end
  end

  assign eligible = {group_valid[3] && credit_ok_q[1],
                     group_valid[2:0] & {3{credit_ok_q[0]}}};

  // ---------------------------------------------------------------------------
  // Final choice
  // ---------------------------------------------------------------------------
  // DONE goes only when no spill or FLOW record is held here or waits at a
  // source, so it follows every old-epoch message of the slice.
  logic       class0_idle;
  logic       send_done;
  logic [1:0] last_q;
  logic [1:0] pick;
  logic [1:0] pick_after;
  logic [1:0] pick_first;
  logic       any_after;

  // The idle test is registered, because it gathers every spill source of
  // the slice. A cycle late is safe: by the time DONE is requested, the
  // sweep and drain have ended, and an old-epoch message is visible at a
  // source or a group for at least a cycle before it could be sent.
  logic idle_q;

  assign class0_idle = !(|group_valid[2:0]) && !(|vf_valid) && !(|tenant_valid)
                    && !(|flow_valid) && !pc_valid && !wide_valid;

  always_ff @(posedge clk) begin
    if (rst)
      idle_q <= 1'b0;
    else
      idle_q <= class0_idle && !group_valid[3] && !(|record_valid);
  end

  assign send_done = done_request && idle_q && credit_ok_q[0];

  always_comb begin
    pick_after = 2'd0;
    pick_first = 2'd0;
    any_after  = 1'b0;
    for (int group = 3; group >= 0; group--) begin
      if (eligible[group] && (2'(group) > last_q)) begin
        pick_after = 2'(group);
        any_after  = 1'b1;
      end
      if (eligible[group])
        pick_first = 2'(group);
    end
  end

  assign pick = any_after ? pick_after : pick_first;

  always_comb begin
    group_take = '0;
    if (!send_done && (|eligible))
      group_take[pick] = 1'b1;
  end

  assign sent = {group_take[3], send_done || (|group_take[2:0])};

  always_ff @(posedge clk) begin
    if (rst)
      last_q <= 2'd0;
    else if (|group_take)
      last_q <= pick;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic         up_valid_q;
  logic [143:0] done_word;

  always_comb begin
    done_word                   = '0;
    done_word[UP_PARITY]        = done_parity;
    done_word[UP_TYPE_LSB +: 2] = UP_DONE;
  end

  always_ff @(posedge clk) begin
    if (rst)
      up_valid_q <= 1'b0;
    else
      up_valid_q <= |sent;
  end

  always_ff @(posedge clk) begin
    if (send_done)
      up_data <= done_word;
    else if (|group_take)
      up_data <= group_data[pick];
  end

  assign up_valid  = up_valid_q;
  assign done_sent = send_done;

endmodule
