// =============================================================================
// ctr_skid.sv  --  event input register and queue
// =============================================================================

module ctr_skid
  import ctr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        cur_parity,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_stamp,
  output logic        out_bad,
  input  logic        out_pop,
  output logic        old_pending
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The event lands in a plain register, because the link's own logic takes
  // most of the cycle before the pins.
  logic        ready_q;
  logic        pin_valid_q;
  logic [63:0] pin_data_q;
  logic        pin_stamp_q;

  always_ff @(posedge clk) begin
    pin_data_q  <= in_data;
    pin_stamp_q <= cur_parity;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pin_valid_q <= 1'b0;
    else
      pin_valid_q <= in_valid && ready_q;
  end

  // Refusal check
  logic [8:0] flow_index;
  logic [8:0] vf_index;
  logic [7:0] tenant_index;
  logic       pin_bad;

  assign flow_index   = pin_data_q[EV_FLOW_LSB +: EV_FLOW_W];
  assign vf_index     = pin_data_q[EV_VF_LSB +: EV_VF_W];
  assign tenant_index = pin_data_q[EV_TENANT_LSB +: EV_TENANT_W];

  assign pin_bad = (|pin_data_q[EV_RSVD_LSB +: EV_RSVD_W])
                || (10'(flow_index) >= 10'(FLOW_ENTRIES))
                || (10'(vf_index) >= 10'(VF_ENTRIES))
                || (10'(tenant_index) >= 10'(TENANT_ENTRIES));

  // ---------------------------------------------------------------------------
  // Queue, head in entry 0
  // ---------------------------------------------------------------------------
  logic [65:0]      entry_q    [DEPTH];
  logic [65:0]      entry_next [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] valid_next;
  logic             pop;

  assign pop        = out_pop && valid_q[0];
  assign valid_kept = pop ? (valid_q >> 1) : valid_q;
  assign valid_next = pin_valid_q ? {valid_kept[DEPTH-2:0], 1'b1} : valid_kept;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!valid_kept[i])
        entry_next[i] = {pin_bad, pin_stamp_q, pin_data_q};
      else if (pop && i < DEPTH - 1)
        entry_next[i] = entry_q[(i + 1) % DEPTH];
      else
        entry_next[i] = entry_q[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      entry_q[i] <= entry_next[i];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= valid_next;
  end

  // Ready leaves out this cycle's pop, to keep steering's decision off the
  // ready flop. With at most three events held, one more accepted still
  // fits in the four entries even if no event leaves meanwhile.
  // The count of what is already held comes from registers alone, and the
  // event at the pins only picks between two limits, so the input pin meets
  // the last choice before the ready flop and no adder: ready stays while
  // fewer than three are held, or while three are held and none is taken.
  logic [2:0] held_before;
  logic       taken;

  always_comb begin
    held_before = 3'(pin_valid_q);
    for (int i = 0; i < DEPTH; i++)
      held_before = held_before + 3'(valid_q[i]);
  end

  assign taken = in_valid && ready_q;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= enable && (taken ? (held_before <= 3'd2) : (held_before <= 3'd3));
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign in_ready  = ready_q;
  assign out_valid = valid_q[0];
  assign out_data  = entry_q[0][63:0];
  assign out_stamp = entry_q[0][64];
  assign out_bad   = entry_q[0][65];

  always_comb begin
    old_pending = pin_valid_q && (pin_stamp_q != cur_parity);
    for (int i = 0; i < DEPTH; i++) begin
      if (valid_q[i] && (entry_q[i][64] != cur_parity))
        old_pending = 1'b1;
    end
  end

endmodule
