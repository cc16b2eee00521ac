// =============================================================================
// ctr_d3_check.sv  --  sweep end and wide drain order checks
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Totals over every bound copy
// -----------------------------------------------------------------------------
package ctr_d3_tally;
  int sweeps_ended;
  int sweeps_waited;
  int drains_started;
  int drain_reads;
  int early_sweeps;
  int late_spills;

  // The first few of each kind are printed
  function automatic void report(int count, string text);
    if (count <= 4)
      $display("D3 VIOLATION %s", text);
  endfunction
endpackage

// -----------------------------------------------------------------------------
// Narrow bank: no old-parity spill held when the sweep ends
// -----------------------------------------------------------------------------
// The old spills are counted where they enter and leave the spill FIFO, not
// through the bank's own old_in_fifo term, so the check does not lean on the
// logic that it checks.
module ctr_d3_bank_check
  import ctr_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter int BANK  = 0
) (
  input logic         clk,
  input logic         rst,
  input logic         parity,
  input logic         sweep_active,
  input logic         sweep_issued_all,
  input logic         spill_new_valid,
  input logic         spill_new_parity,
  input logic         spill_valid,
  input logic         spill_ready,
  input logic [143:0] spill_data
);

  int   held [2];
  logic sweep_active_q;
  logic waited;

  always @(posedge clk) begin
    if (rst) begin
      held           <= '{0, 0};
      sweep_active_q <= 1'b0;
      waited         <= 1'b0;
    end else begin

      // Sweep end against old spills still held
      if (sweep_active_q && !sweep_active) begin
        ctr_d3_tally::sweeps_ended++;
        if (waited)
          ctr_d3_tally::sweeps_waited++;
        if (held[!parity] != 0) begin
          ctr_d3_tally::early_sweeps++;
          ctr_d3_tally::report(ctr_d3_tally::early_sweeps,
            $sformatf("%m: level %0d bank %0d reports its sweep done with %0d old-parity spills in its FIFO",
                      LEVEL, BANK, held[!parity]));
        end
      end
      sweep_active_q <= sweep_active;

      // Every row issued, old spills still held
      if (!sweep_active)
        waited <= 1'b0;
      else if (sweep_issued_all && held[!parity] != 0)
        waited <= 1'b1;

      // FIFO ends
      for (int p = 0; p < 2; p++)
        held[p] <= held[p] + int'(spill_new_valid && spill_new_parity == 1'(p))
                           - int'(spill_valid && spill_ready && spill_data[UP_PARITY] == 1'(p));
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Wide flow tier: no drain read while an old-parity spill waits
// -----------------------------------------------------------------------------
// A drain read in any bank counts against an old spill waiting at any bank,
// because the drain may start only once every old flow spill has been added.
module ctr_d3_wide_check
  import ctr_pkg::*;
(
  input logic                    clk,
  input logic                    rst,
  input logic                    drain_start,
  input logic [BANKS-1:0]        spill_valid,
  input logic [BANKS-1:0][143:0] spill_data
);

  logic [BANKS-1:0]      drain_read;
  logic [BANKS-1:0]      drain_parity;
  logic [BANKS-1:0][6:0] drain_row;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
    assign drain_read[bank]   = g_bank[bank].issue_drain;
    assign drain_parity[bank] = g_bank[bank].drain_parity_q;
    assign drain_row[bank]    = g_bank[bank].drain_row_q;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (drain_start)
        ctr_d3_tally::drains_started++;

      for (int reader = 0; reader < BANKS; reader++) begin
        if (drain_read[reader]) begin
          ctr_d3_tally::drain_reads++;
          for (int waiter = 0; waiter < BANKS; waiter++) begin
            if (spill_valid[waiter] && spill_data[waiter][UP_PARITY] == drain_parity[reader]) begin
              ctr_d3_tally::late_spills++;
              ctr_d3_tally::report(ctr_d3_tally::late_spills,
                $sformatf("%m: drain read of wide bank %0d row %0d while the old spill of flow group %0d waits at wide bank %0d",
                          reader, drain_row[reader], spill_data[waiter][UP_INDEX_LSB +: 9], waiter));
            end
          end
        end
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Verdict
// -----------------------------------------------------------------------------
// A run that ends no sweep that waited for an old spill, or starts no drain,
// has not exercised the rule, and fails.
module ctr_d3_report;

  final begin
    int violations;
    violations = ctr_d3_tally::early_sweeps + ctr_d3_tally::late_spills;
    $display("D3 sweeps ended %0d, waited for old spills after the last row %0d",
             ctr_d3_tally::sweeps_ended, ctr_d3_tally::sweeps_waited);
    $display("D3 drains started %0d, drain reads %0d", ctr_d3_tally::drains_started, ctr_d3_tally::drain_reads);
    $display("D3 sweeps done with old spills held %0d, drain reads against a waiting old spill %0d",
             ctr_d3_tally::early_sweeps, ctr_d3_tally::late_spills);
    if (violations != 0)
      $display("D3 FAIL %0d violations", violations);
    else if (ctr_d3_tally::sweeps_waited == 0 || ctr_d3_tally::drain_reads == 0)
      $display("D3 FAIL the run did not exercise the rule");
    else
      $display("D3 PASS");
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
bind ctr_narrow_bank ctr_d3_bank_check #(
  .LEVEL (LEVEL),
  .BANK  (BANK)
) u_d3_check (
  .clk              (clk),
  .rst              (rst),
  .parity           (parity),
  .sweep_active     (sweep_active),
  .sweep_issued_all (sweep_issued_all),
  .spill_new_valid  (spill_new_valid),
  .spill_new_parity (spill_new_parity),
  .spill_valid      (spill_valid),
  .spill_ready      (spill_ready),
  .spill_data       (spill_data)
);

bind ctr_flow_wide ctr_d3_wide_check u_d3_check (
  .clk         (clk),
  .rst         (rst),
  .drain_start (drain_start),
  .spill_valid (spill_valid),
  .spill_data  (spill_data)
);

bind kerrera_ctr ctr_d3_report u_d3_report ();
