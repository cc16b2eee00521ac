// =============================================================================
// ctr_stream_sink.sv  --  snapshot stream sink with handshake checks
// =============================================================================

`timescale 1ns/1ps

module ctr_stream_sink (
  input  logic         clk,
  input  logic         live,
  input  logic         snap_tvalid,
  output logic         snap_tready,
  input  logic [255:0] snap_tdata,
  input  logic         snap_tlast
);

  // ---------------------------------------------------------------------------
  // Ready policy
  // ---------------------------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int             ready_mode;
  logic [256:0]   records[$];
  int             errors;
  longint unsigned state;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Capture and AXI4-Stream rules
  // ---------------------------------------------------------------------------
  logic         held;
  logic [255:0] held_data;
  logic         held_last;

  initial begin
    snap_tready = 0;
    ready_mode  = READY_ALWAYS;
    state       = 64'h9e37_79b9_7f4a_7c15;
    held        = 0;
    errors      = 0;
  end

  always @(posedge clk) begin
    if (!live) begin
      held <= 0;
    end else begin
      if ($isunknown(snap_tvalid)) begin
        errors++;
        $error("stream: snap_tvalid is unknown");
      end
      if (held && !(snap_tvalid === 1'b1 && snap_tdata === held_data && snap_tlast === held_last)) begin
        errors++;
        $error("stream: a record changed or was withdrawn before it was taken");
      end
      if (snap_tvalid === 1'b1 && snap_tready) begin
        if ($isunknown({snap_tlast, snap_tdata})) begin
          errors++;
          $error("stream: unknown bits in a record");
        end
        records.push_back({snap_tlast, snap_tdata});
      end
      held      <= snap_tvalid === 1'b1 && !snap_tready;
      held_data <= snap_tdata;
      held_last <= snap_tlast;
    end

    case (ready_mode)
      READY_ALWAYS: snap_tready <= 1;
      READY_RANDOM: snap_tready <= next_random() % 4 != 0;
      default:      snap_tready <= 0;
    endcase
  end

endmodule
