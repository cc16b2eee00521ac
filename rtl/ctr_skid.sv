// =============================================================================
// ctr_skid.sv  --  event input skid buffer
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
  input  logic        out_pop,
  output logic        old_pending
);

  logic [1:0]  valid_q;
  logic [1:0]  stamp_q;
  logic [63:0] data_q [2];
  logic        head_q;
  logic        tail_q;
  logic        ready_q;
  logic        accept;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign accept = in_valid && ready_q;
  assign pop    = out_pop && valid_q[head_q];

  assign count      = {1'b0, valid_q[0]} + {1'b0, valid_q[1]};
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accept) begin
      data_q[tail_q]  <= in_data;
      stamp_q[tail_q] <= cur_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 2'b00;
      head_q  <= 1'b0;
      tail_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        valid_q[tail_q] <= 1'b1;
        tail_q          <= !tail_q;
      end
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q          <= !head_q;
      end
      ready_q <= enable && (count_next != 2'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign in_ready  = ready_q;
  assign out_valid = valid_q[head_q];
  assign out_data  = data_q[head_q];
  assign out_stamp = stamp_q[head_q];

  assign old_pending = (valid_q[0] && (stamp_q[0] != cur_parity))
                    || (valid_q[1] && (stamp_q[1] != cur_parity));

endmodule
