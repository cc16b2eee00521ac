// =============================================================================
// ctr_d3_drain_check.sv  --  wide drain order against late old spills
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Totals over every bound copy
// -----------------------------------------------------------------------------
package ctr_d3_drain_tally;
  int drains_started;
  int drain_reads;
  int spills_met;
  int spills_late;
  int reads_ahead;

  // The first few of each kind are printed
  function automatic void report(int count, string text);
    if (count <= 4)
      $display("D3 VIOLATION %s", text);
  endfunction
endpackage

// -----------------------------------------------------------------------------
// Wide flow tier: an old spill that waits at a bank goes before its drain
// -----------------------------------------------------------------------------
// An old spill that reaches a wide bank while that bank drains may only come
// from a row planted with the old tag after its sweep. The bank must take it
// ahead of its next drain read. A spill counts as waiting from the cycle
// after it is first presented, because the tier registers the head's row a
// cycle before it can issue it.
module ctr_d3_drain_check
  import ctr_pkg::*;
(
  input logic                    clk,
  input logic                    rst,
  input logic                    drain_start,
  input logic                    old_parity,
  input logic [BANKS-1:0]        spill_valid,
  input logic [BANKS-1:0]        spill_ready,
  input logic [BANKS-1:0][143:0] spill_data
);

  logic [BANKS-1:0]      drain_read;
  logic [BANKS-1:0]      drain_active;
  logic [BANKS-1:0][6:0] drain_row;
  logic [BANKS-1:0]      presented;
  logic                  drained;
  logic                  old_parity_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
    assign drain_read[bank]   = g_bank[bank].issue_drain;
    assign drain_active[bank] = g_bank[bank].drain_active_q;
    assign drain_row[bank]    = g_bank[bank].drain_row_q;
  end

  always @(posedge clk)
    old_parity_q <= old_parity;

  always @(posedge clk) begin
    if (rst) begin
      presented <= '0;
      drained   <= 1'b0;
    end else begin
      if (drain_start)
        ctr_d3_drain_tally::drains_started++;

      for (int bank = 0; bank < BANKS; bank++) begin
        logic       old;
        logic [8:0] index;

        old   = spill_valid[bank] && spill_data[bank][UP_PARITY] == old_parity;
        index = spill_data[bank][UP_INDEX_LSB +: 9];

        // Drain read against a waiting old spill
        if (drain_read[bank]) begin
          ctr_d3_drain_tally::drain_reads++;
          if (old && presented[bank]) begin
            ctr_d3_drain_tally::reads_ahead++;
            ctr_d3_drain_tally::report(ctr_d3_drain_tally::reads_ahead,
              $sformatf("%m: drain read of wide bank %0d row %0d ahead of the old spill of flow group %0d, parity %0d",
                        bank, drain_row[bank], index, old_parity));
          end
        end

        // Old spill taken once the drain has started, and whether its row
        // had been read by then
        if (old && spill_ready[bank] && drained) begin
          ctr_d3_drain_tally::spills_met++;
          if (!drain_active[bank] || 7'(index >> BANK_BITS) < drain_row[bank])
            ctr_d3_drain_tally::spills_late++;
        end
      end

      presented <= spill_valid & ~spill_ready;

      // Drain of the current old copy
      if (drain_start)
        drained <= 1'b1;
      else if (old_parity != old_parity_q)
        drained <= 1'b0;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Verdict
// -----------------------------------------------------------------------------
// A run in which no old spill reaches a draining bank has not exercised the
// rule, and fails.
module ctr_d3_drain_report;

  final begin
    $display("D3 drains started %0d, drain reads %0d", ctr_d3_drain_tally::drains_started,
             ctr_d3_drain_tally::drain_reads);
    $display("D3 old spills taken during a drain %0d, after the drain had read their row %0d",
             ctr_d3_drain_tally::spills_met, ctr_d3_drain_tally::spills_late);
    $display("D3 drain reads ahead of a waiting old spill %0d", ctr_d3_drain_tally::reads_ahead);
    if (ctr_d3_drain_tally::reads_ahead != 0)
      $display("D3 FAIL %0d violations", ctr_d3_drain_tally::reads_ahead);
    else if (ctr_d3_drain_tally::spills_met == 0)
      $display("D3 FAIL the run did not exercise the rule");
    else
      $display("D3 PASS");
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
bind ctr_flow_wide ctr_d3_drain_check u_d3_drain_check (
  .clk         (clk),
  .rst         (rst),
  .drain_start (drain_start),
  .old_parity  (drain_parity),
  .spill_valid (spill_valid),
  .spill_ready (spill_ready),
  .spill_data  (spill_data)
);

bind kerrera_ctr ctr_d3_drain_report u_d3_drain_report ();
