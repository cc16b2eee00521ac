// =============================================================================
// ctr_steer.sv  --  event check, split, combine and bank steering
// =============================================================================

module ctr_steer
  import ctr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          cur_parity,

  // Skid buffer heads
  input  logic                          ing_valid,
  input  logic [63:0]                   ing_data,
  input  logic                          ing_stamp,
  input  logic                          ing_bad,
  output logic                          ing_pop,
  input  logic                          egr_valid,
  input  logic [63:0]                   egr_data,
  input  logic                          egr_stamp,
  input  logic                          egr_bad,
  output logic                          egr_pop,

  // Room at the narrow banks (level 0 flow, 1 VF, 2 tenant) and port classes
  input  logic [2:0][BANKS-1:0]         room2,
  input  logic                          pc_room,
  input  logic                          pc_hold,

  // Narrow bank pushes
  output logic [2:0][BANKS-1:0]         push0_valid,
  output logic [2:0][BANKS-1:0][6:0]    push0_row,
  output logic [2:0][BANKS-1:0]         push0_stamp,
  output logic [2:0][BANKS-1:0][14:0]   push0_ing,
  output logic [2:0][BANKS-1:0][14:0]   push0_egr,
  output logic [2:0][BANKS-1:0]         push1_valid,
  output logic [2:0][BANKS-1:0][6:0]    push1_row,
  output logic [2:0][BANKS-1:0]         push1_stamp,
  output logic [2:0][BANKS-1:0][14:0]   push1_ing,
  output logic [2:0][BANKS-1:0][14:0]   push1_egr,

  // Port-class pushes
  output logic                          pc_push0_valid,
  output logic [PC_ENTRIES-1:0]         pc_push0_hit,
  output logic [2:0]                    pc_push0_index,
  output logic                          pc_push0_stamp,
  output logic [14:0]                   pc_push0_ing,
  output logic [14:0]                   pc_push0_egr,
  output logic                          pc_push1_valid,
  output logic [PC_ENTRIES-1:0]         pc_push1_hit,
  output logic [2:0]                    pc_push1_index,
  output logic                          pc_push1_stamp,
  output logic [14:0]                   pc_push1_ing,
  output logic [14:0]                   pc_push1_egr,

  // Refused events and epoch state
  output logic [1:0]                    refused,
  output logic [63:0]                   refused_data,
  output logic                          old_pending
);

  // ---------------------------------------------------------------------------
  // Event fields
  // ---------------------------------------------------------------------------
  logic [2:0][8:0]           ing_index;
  logic [2:0][8:0]           egr_index;
  logic [2:0][BANK_BITS-1:0] ing_bank;
  logic [2:0][BANK_BITS-1:0] egr_bank;
  logic [2:0][6:0]           ing_row;
  logic [2:0][6:0]           egr_row;
  logic [14:0]               ing_delta;
  logic [14:0]               egr_delta;
  logic [2:0]                ing_pc;
  logic [2:0]                egr_pc;

  assign ing_index[0] = ing_data[EV_FLOW_LSB +: EV_FLOW_W];
  assign ing_index[1] = ing_data[EV_VF_LSB +: EV_VF_W];
  assign ing_index[2] = {1'b0, ing_data[EV_TENANT_LSB +: EV_TENANT_W]};
  assign egr_index[0] = egr_data[EV_FLOW_LSB +: EV_FLOW_W];
  assign egr_index[1] = egr_data[EV_VF_LSB +: EV_VF_W];
  assign egr_index[2] = {1'b0, egr_data[EV_TENANT_LSB +: EV_TENANT_W]};

  assign ing_pc    = ing_data[EV_PC_LSB +: EV_PC_W];
  assign egr_pc    = egr_data[EV_PC_LSB +: EV_PC_W];
  assign ing_delta = ing_data[EV_PKT_BIT:EV_BYTES_LSB];
  assign egr_delta = egr_data[EV_PKT_BIT:EV_BYTES_LSB];

  for (genvar level = 0; level < 3; level++) begin : g_split
    assign ing_bank[level] = ing_index[level][BANK_BITS-1:0];
    assign egr_bank[level] = egr_index[level][BANK_BITS-1:0];
    assign ing_row[level]  = 7'(ing_index[level] >> BANK_BITS);
    assign egr_row[level]  = 7'(egr_index[level] >> BANK_BITS);
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic ing_room;
  logic egr_room;
  logic egr_wait;
  logic ing_go;
  logic egr_go;
  logic ing_charge;
  logic egr_charge;

  assign ing_room = room2[0][ing_bank[0]] && room2[1][ing_bank[1]]
                 && room2[2][ing_bank[2]] && pc_room && !pc_hold;
  assign egr_room = room2[0][egr_bank[0]] && room2[1][egr_bank[1]]
                 && room2[2][egr_bank[2]] && pc_room && !pc_hold;

  // Two updates of one port class with different stamps are never sent in
  // one cycle, so the egress event waits a cycle in that case.
  assign egr_wait = ing_valid && !ing_bad && !egr_bad
                 && (ing_pc == egr_pc) && (ing_stamp != egr_stamp);

  assign ing_go  = ing_valid && (ing_bad || ing_room);
  assign egr_go  = egr_valid && (egr_bad || (egr_room && !egr_wait));
  assign ing_pop = ing_go;
  assign egr_pop = egr_go;

  assign ing_charge = ing_go && !ing_bad;
  assign egr_charge = egr_go && !egr_bad;

  // ---------------------------------------------------------------------------
  // Narrow bank pushes
  // ---------------------------------------------------------------------------
  // Push 0 always carries the ingress update and push 1 the egress one, so
  // the data registers are shared by the banks of a level and need no
  // select. A bank takes push 1 alone when push 0 is not valid.
  logic [2:0]       combine;
  logic [2:0][6:0]  ing_row_q;
  logic [2:0][6:0]  egr_row_q;
  logic [2:0][14:0] combined_egr_q;
  logic             ing_stamp_q;
  logic             egr_stamp_q;
  logic [14:0]      ing_delta_q;
  logic [14:0]      egr_delta_q;

  always_ff @(posedge clk) begin
    ing_stamp_q <= ing_stamp;
    egr_stamp_q <= egr_stamp;
    ing_delta_q <= ing_delta;
    egr_delta_q <= egr_delta;
  end

  for (genvar level = 0; level < 3; level++) begin : g_level
    assign combine[level] = ing_charge && egr_charge
                         && (ing_index[level] == egr_index[level])
                         && (ing_stamp == egr_stamp);

    always_ff @(posedge clk) begin
      ing_row_q[level]      <= ing_row[level];
      egr_row_q[level]      <= egr_row[level];
      combined_egr_q[level] <= combine[level] ? egr_delta : 15'd0;
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic ing_hit;
      logic egr_hit;

      assign ing_hit = ing_charge && (ing_bank[level] == BANK_BITS'(bank));
      assign egr_hit = egr_charge && (egr_bank[level] == BANK_BITS'(bank))
                    && !combine[level];

      always_ff @(posedge clk) begin
        if (rst) begin
          push0_valid[level][bank] <= 1'b0;
          push1_valid[level][bank] <= 1'b0;
        end else begin
          push0_valid[level][bank] <= ing_hit;
          push1_valid[level][bank] <= egr_hit;
        end
      end

      assign push0_row[level][bank]   = ing_row_q[level];
      assign push0_stamp[level][bank] = ing_stamp_q;
      assign push0_ing[level][bank]   = ing_delta_q;
      assign push0_egr[level][bank]   = combined_egr_q[level];
      assign push1_row[level][bank]   = egr_row_q[level];
      assign push1_stamp[level][bank] = egr_stamp_q;
      assign push1_ing[level][bank]   = 15'd0;
      assign push1_egr[level][bank]   = egr_delta_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Port-class pushes
  // ---------------------------------------------------------------------------
  logic pc_combine;

  assign pc_combine = ing_charge && egr_charge && (ing_pc == egr_pc)
                   && (ing_stamp == egr_stamp);

  // Each entry also gets its own hit flags, so the port classes start
  // their adds without decoding the index.
  always_ff @(posedge clk) begin
    if (rst) begin
      pc_push0_valid <= 1'b0;
      pc_push1_valid <= 1'b0;
      pc_push0_hit   <= '0;
      pc_push1_hit   <= '0;
    end else begin
      pc_push0_valid <= ing_charge;
      pc_push1_valid <= egr_charge && !pc_combine;
      for (int entry = 0; entry < PC_ENTRIES; entry++) begin
        pc_push0_hit[entry] <= ing_charge && (ing_pc == 3'(entry));
        pc_push1_hit[entry] <= egr_charge && !pc_combine && (egr_pc == 3'(entry));
      end
    end
  end

  // The port classes get their own copy of the deltas, because each of
  // their eight entries has its own adder.
  always_ff @(posedge clk) begin
    pc_push0_index <= ing_pc;
    pc_push0_stamp <= ing_stamp;
    pc_push0_ing   <= ing_delta;
    pc_push0_egr   <= pc_combine ? egr_delta : 15'd0;
    pc_push1_index <= egr_pc;
    pc_push1_stamp <= egr_stamp;
    pc_push1_egr   <= egr_delta;
  end

  assign pc_push1_ing = 15'd0;

  // ---------------------------------------------------------------------------
  // Refused events
  // ---------------------------------------------------------------------------
  // When both events of a cycle are refused, the egress one is logged.
  always_ff @(posedge clk) begin
    if (rst)
      refused <= 2'b00;
    else
      refused <= {egr_go && egr_bad, ing_go && ing_bad};
  end

  always_ff @(posedge clk) begin
    if (egr_go && egr_bad)
      refused_data <= egr_data;
    else if (ing_go && ing_bad)
      refused_data <= ing_data;
  end

  // ---------------------------------------------------------------------------
  // Old-stamped updates in the output register
  // ---------------------------------------------------------------------------
  logic ing_sent_q;
  logic egr_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_sent_q <= 1'b0;
      egr_sent_q <= 1'b0;
    end else begin
      ing_sent_q <= ing_charge;
      egr_sent_q <= egr_charge;
    end
  end

  assign old_pending = (ing_sent_q && (ing_stamp_q != cur_parity))
                    || (egr_sent_q && (egr_stamp_q != cur_parity));

endmodule
