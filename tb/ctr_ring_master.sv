// =============================================================================
// ctr_ring_master.sv  --  register ring master and frame checker
// =============================================================================

`timescale 1ns/1ps

module ctr_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import ctr_pkg::*;

  localparam logic [1:0]  KIND_PASSED = 2'd3;
  localparam logic [15:0] LOST        = 16'hffff;
  localparam int          LATENCY     = 2;

  typedef struct {
    logic [31:0] header;
    logic [31:0] payload;
  } frame_t;

  typedef struct {
    logic        valid;
    logic [31:0] word;
    bit          header;
  } word_t;

  // ---------------------------------------------------------------------------
  // State shared with the testbench
  // ---------------------------------------------------------------------------
  frame_t      send_queue[$];
  bit          issued[128];
  bit          consumed[128];
  bit          answered[128];
  logic [15:0] answer_status[128];
  logic [31:0] answer_data[128];
  bit          answer_in_place[128];
  longint      consumed_at[128];
  longint      answered_at[128];
  int          next_tag;
  int          errors;
  int          requests;
  int          responses;
  int          busy_answers;
  int          foreign_frames;
  longint      ring_cycle;
  bit          trace;

  // ---------------------------------------------------------------------------
  // Frame helpers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] request_header(bit write, int tag, logic [15:0] address);
    return {RING_REQUEST, RING_NODE_ID, write, 7'(tag), address};
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("ring: %s (ring cycle %0d)", text, ring_cycle);
  endfunction

  // Queue a request and return its tag
  function automatic int send_request(bit write, logic [15:0] address, logic [31:0] data);
    int tag = next_tag;
    frame_t f;
    next_tag        = (next_tag + 1) % 128;
    f.header        = request_header(write, tag, address);
    f.payload       = data;
    issued[tag]     = 1;
    consumed[tag]   = 0;
    answered[tag]   = 0;
    answer_in_place[tag] = 0;
    requests++;
    send_queue.push_back(f);
    return tag;
  endfunction

  // Queue a frame that the node must pass unchanged
  function automatic void send_foreign(logic [31:0] header, logic [31:0] payload);
    frame_t f;
    f.header  = header;
    f.payload = payload;
    send_queue.push_back(f);
  endfunction

  task automatic wait_answer(int tag, int max_cycles, output logic [15:0] status, output logic [31:0] data);
    int waited = 0;
    while (!answered[tag] && waited < max_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!answered[tag]) begin
      status = LOST;
      data   = '0;
      return;
    end
    status = answer_status[tag];
    data   = answer_data[tag];
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data,
                        output logic [15:0] status, output logic [31:0] read_data);
    int tag = send_request(write, address, data);
    wait_answer(tag, 4000, status, read_data);
    if (status == LOST)
      fail($sformatf("no answer to tag %0d (address 0x%04h)", tag, address));
  endtask

  // Forget requests that a ring reset cut off
  function automatic void drop_outstanding();
    send_queue.delete();
    for (int t = 0; t < 128; t++) begin
      if (issued[t] && !answered[t]) begin
        answered[t]      = 1;
        answer_status[t] = LOST;
        answer_data[t]   = '0;
      end
      issued[t] = 0;
    end
  endfunction

  function automatic int outstanding();
    int n = 0;
    for (int t = 0; t < 128; t++)
      n += issued[t] && !answered[t];
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  bit     second_word;
  bit     driving_header;
  frame_t sending;
  word_t  seen[LATENCY];
  int     settle;
  int     quiet;
  int     resume_edges;

  initial begin
    resume_edges   = 3;
    quiet          = 3;
    ring_in_valid  = 0;
    ring_in_data   = '0;
    ring_cycle     = 0;
    errors         = 0;
    requests       = 0;
    responses      = 0;
    busy_answers   = 0;
    foreign_frames = 0;
    next_tag       = 1;
    for (int t = 0; t < 128; t++) begin
      issued[t]   = 0;
      consumed[t] = 0;
      answered[t] = 0;
    end
    second_word    = 0;
    driving_header = 0;
    settle         = 0;
    foreach (seen[i]) seen[i] = '{valid: 0, word: '0, header: 0};
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      if (second_word && sending.header[31:30] == RING_REQUEST) begin
        answered[sending.header[22:16]]      = 1;
        answer_status[sending.header[22:16]] = LOST;
      end
      ring_in_valid <= 0;
      ring_in_data  <= '0;
      second_word    = 0;
      driving_header = 0;
      settle         = 0;
      quiet          = resume_edges;
      foreach (seen[i]) seen[i] = '{valid: 0, word: '0, header: 0};
    end else begin
      ring_cycle++;
      check_output();
      for (int i = LATENCY - 1; i > 0; i--)
        seen[i] = seen[i-1];
      seen[0] = '{valid: ring_in_valid, word: ring_in_data, header: driving_header};
      if (settle < LATENCY + 1)
        settle++;

      if (quiet > 0) begin
        quiet--;
        ring_in_valid <= 0;
        driving_header = 0;
      end else if (!second_word) begin
        if (send_queue.size() > 0)
          sending = send_queue.pop_front();
        else
          sending = '{header: '0, payload: '0};
        ring_in_valid <= 1;
        ring_in_data  <= sending.header;
        driving_header = 1;
        second_word    = 1;
      end else begin
        ring_in_valid <= 1;
        ring_in_data  <= sending.payload;
        driving_header = 0;
        second_word    = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  logic [31:0] out_header;
  word_t       in_header;

  function automatic void check_output();
    word_t in_word = seen[LATENCY-1];
    if (trace)
      $display("ring %0t: in %0b %08h  out %0b %08h", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (settle < LATENCY)
      return;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (ring_out_valid !== in_word.valid) begin
      fail($sformatf("ring_out_valid %0b, expected %0b at a fixed latency of %0d", ring_out_valid, in_word.valid, LATENCY));
      return;
    end
    if (!in_word.valid)
      return;
    if ($isunknown(ring_out_data)) begin
      fail("ring_out_data is unknown");
      return;
    end
    if (in_word.header) begin
      out_header = ring_out_data;
      in_header  = in_word;
    end else begin
      check_frame(in_header.word, in_word.word, out_header, ring_out_data);
    end
  endfunction

  function automatic void check_frame(logic [31:0] in_h, logic [31:0] in_p, logic [31:0] out_h, logic [31:0] out_p);
    int tag = int'(in_h[22:16]);
    if (in_h[31:30] == RING_REQUEST && in_h[29:24] == RING_NODE_ID) begin
      if (out_h == 0 && out_p == 0) begin
        if (!issued[tag] || answered[tag] || consumed[tag])
          fail($sformatf("request tag %0d consumed but not expected", tag));
        consumed[tag]    = 1;
        consumed_at[tag] = ring_cycle;
      end else if (out_h[31:30] == RING_RESPONSE && out_h[29:24] == RING_NODE_ID &&
                   out_h[23:16] == in_h[23:16] && out_p == 0 &&
                   (out_h[15:0] == RING_BUSY || out_h[15:0] == RING_ERROR)) begin
        record_answer(tag, out_h[15:0], out_p, 1);
        if (out_h[15:0] == RING_BUSY)
          busy_answers++;
      end else begin
        fail($sformatf("request %08h %08h came out as %08h %08h", in_h, in_p, out_h, out_p));
      end
    end else if (in_h == 0 && in_p == 0) begin
      if (out_h == 0 && out_p == 0)
        return;
      if (out_h[31:30] != RING_RESPONSE || out_h[29:24] != RING_NODE_ID) begin
        fail($sformatf("empty frame came out as %08h %08h", out_h, out_p));
        return;
      end
      tag = int'(out_h[22:16]);
      if (!consumed[tag] || answered[tag]) begin
        fail($sformatf("response %08h %08h answers no pending request", out_h, out_p));
        return;
      end
      record_answer(tag, out_h[15:0], out_p, 0);
    end else begin
      foreign_frames++;
      if (out_h !== in_h || out_p !== in_p)
        fail($sformatf("frame %08h %08h was changed to %08h %08h", in_h, in_p, out_h, out_p));
    end
  endfunction

  function automatic void record_answer(int tag, logic [15:0] status, logic [31:0] data, bit in_place);
    if (answered[tag]) begin
      fail($sformatf("second response to tag %0d", tag));
      return;
    end
    answered[tag]        = 1;
    answer_status[tag]   = status;
    answer_data[tag]     = data;
    answer_in_place[tag] = in_place;
    answered_at[tag]     = ring_cycle;
    responses++;
  endfunction

endmodule
