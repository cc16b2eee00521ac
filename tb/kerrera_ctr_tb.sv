// =============================================================================
// kerrera_ctr_tb.sv  --  self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module kerrera_ctr_tb;

  import ctr_pkg::*;
  import ctr_ref_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  period_ns;
  real  ring_period_ns;
  real  reset_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  string           test_name;
  longint unsigned seed;
  int              errors;
  longint          cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6896;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 4.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reset_ns = 16.0;
    ring.trace = $test$plusargs("ring_trace");
  end

  initial begin
    clk = 0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a phase that depends on the seed, so that
  // different seeds meet the crossing at different offsets.
  initial begin
    ring_clk = 0;
    #(1.0 + 0.137 * (seed % 29));
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic [3:0]   ing_valid;
  logic [3:0]   ing_ready;
  logic [63:0]  ing_data [4];
  logic [3:0]   egr_valid;
  logic [3:0]   egr_ready;
  logic [63:0]  egr_data [4];
  logic         snap_tvalid;
  logic         snap_tready;
  logic [255:0] snap_tdata;
  logic         snap_tlast;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [39:0]  scan_out;

  kerrera_ctr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out),
    .ev0_ing_valid  (ing_valid[0]),
    .ev0_ing_ready  (ing_ready[0]),
    .ev0_ing_data   (ing_data[0]),
    .ev0_egr_valid  (egr_valid[0]),
    .ev0_egr_ready  (egr_ready[0]),
    .ev0_egr_data   (egr_data[0]),
    .ev1_ing_valid  (ing_valid[1]),
    .ev1_ing_ready  (ing_ready[1]),
    .ev1_ing_data   (ing_data[1]),
    .ev1_egr_valid  (egr_valid[1]),
    .ev1_egr_ready  (egr_ready[1]),
    .ev1_egr_data   (egr_data[1]),
    .ev2_ing_valid  (ing_valid[2]),
    .ev2_ing_ready  (ing_ready[2]),
    .ev2_ing_data   (ing_data[2]),
    .ev2_egr_valid  (egr_valid[2]),
    .ev2_egr_ready  (egr_ready[2]),
    .ev2_egr_data   (egr_data[2]),
    .ev3_ing_valid  (ing_valid[3]),
    .ev3_ing_ready  (ing_ready[3]),
    .ev3_ing_data   (ing_data[3]),
    .ev3_egr_valid  (egr_valid[3]),
    .ev3_egr_ready  (egr_ready[3]),
    .ev3_egr_data   (egr_data[3]),
    .snap_tvalid    (snap_tvalid),
    .snap_tready    (snap_tready),
    .snap_tdata     (snap_tdata),
    .snap_tlast     (snap_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  logic core_live;

  ctr_stream_sink sink (
    .clk         (clk),
    .live        (core_live),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tdata  (snap_tdata),
    .snap_tlast  (snap_tlast)
  );

  ctr_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void expect_equal(longint got, longint want, string what);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endfunction

  task automatic finish_run();
    int total;
    repeat (20) @(posedge clk);
    if (ring.outstanding() != 0)
      fail($sformatf("%0d ring requests were never answered", ring.outstanding()));
    total = errors + sink.errors + ring.errors;
    $display("ring: %0d requests, %0d responses, %0d BUSY, %0d foreign frames",
             ring.requests, ring.responses, ring.busy_answers, ring.foreign_frames);
    $display("run %s seed %0d: %0d cycles, %0d snapshots checked, %0d errors",
             test_name, seed, cycle, snapshots_checked, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no verdict after %0.0f us at cycle %0d", limit_us, cycle);
    $finish;
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  reference_model model;
  int unsigned    epoch_number;

  initial begin
    model        = new();
    epoch_number = 0;
    snapshots_checked = 0;
    snapshot_open     = 0;
    cycle        = 0;
    errors       = 0;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (seed * 64'h9e37_79b9_7f4a_7c15);
    void'(next_random());
  end

  function automatic bit parity();
    return epoch_number[0];
  endfunction

  // ===========================================================================
  // Event streams
  // ===========================================================================
  // Stream st is slice st / 2, ingress for even st and egress for odd st.
  localparam int IDLE   = 0;
  localparam int RANDOM = 1;
  localparam int SCRIPT = 2;

  typedef struct {
    int lo[4];
    int span[4];
    int step[4];
    int avoid[4];
    int bytes_max;
    int packet_percent;
    int offer_percent;
  } traffic_t;

  typedef struct {
    int          gap;
    logic [63:0] data;
  } scripted_t;

  int          stream_mode [8];
  traffic_t    traffic     [8];
  scripted_t   script      [8][$];
  int          gap_left    [8];
  logic        offered     [8];
  logic [63:0] offered_data[8];

  // Longest wait of an offered event outside an epoch change, once the
  // event ready outputs have risen after the core reset
  localparam int STALL_LIMIT = 100;

  int     stall_run[8];
  bit     ready_seen;
  bit     measuring;
  bit     in_epoch_change;
  bit     stream_held_in_change;
  bit     collisions_apart;
  longint change_stalls[8];
  longint worst_change_stalls;
  longint measured_cycles;
  longint taken   [4];
  longint stalls  [8];

  function automatic logic [63:0] make_event(int flow, int vf, int tenant, int port_class, int bytes, int packet);
    logic [63:0] word = '0;
    word[EV_FLOW_LSB +: EV_FLOW_W]     = EV_FLOW_W'(flow);
    word[EV_VF_LSB +: EV_VF_W]         = EV_VF_W'(vf);
    word[EV_TENANT_LSB +: EV_TENANT_W] = EV_TENANT_W'(tenant);
    word[EV_PC_LSB +: EV_PC_W]         = EV_PC_W'(port_class);
    word[EV_BYTES_LSB +: EV_BYTES_W]   = EV_BYTES_W'(bytes);
    word[EV_PKT_BIT]                   = 1'(packet);
    return word;
  endfunction

  function automatic traffic_t full_traffic();
    traffic_t t;
    for (int l = 0; l < 4; l++) begin
      t.lo[l]    = 0;
      t.span[l]  = level_entries(l);
      t.step[l]  = 1;
      t.avoid[l] = -1;
    end
    t.bytes_max      = 16383;
    t.packet_percent = 90;
    t.offer_percent  = 100;
    return t;
  endfunction

  function automatic logic [63:0] random_event(traffic_t t);
    int index[4];
    for (int l = 0; l < 4; l++) begin
      index[l] = random_below(t.span[l]);
      if (t.lo[l] + t.step[l] * index[l] == t.avoid[l])
        index[l] = (index[l] + 1) % t.span[l];
      index[l] = t.lo[l] + t.step[l] * index[l];
    end
    return make_event(index[0], index[1], index[2], index[3],
                      random_below(t.bytes_max + 1), random_below(100) < t.packet_percent);
  endfunction

  function automatic void set_all_streams(int mode, traffic_t t);
    for (int st = 0; st < 8; st++) begin
      stream_mode[st] = mode;
      traffic[st]     = t;
    end
  endfunction

  function automatic void add_script(int st, int gap, logic [63:0] data);
    scripted_t item;
    item.gap  = gap;
    item.data = data;
    script[st].push_back(item);
  endfunction

  function automatic bit streams_quiet();
    for (int st = 0; st < 8; st++)
      if (stream_mode[st] != IDLE || offered[st])
        return 0;
    return 1;
  endfunction

  function automatic bit scripts_done();
    for (int st = 0; st < 8; st++)
      if (script[st].size() != 0 || offered[st])
        return 0;
    return 1;
  endfunction

  // Drive, take and charge every stream at each core edge
  initial begin
    for (int st = 0; st < 8; st++) begin
      stream_mode[st]  = IDLE;
      traffic[st]      = full_traffic();
      gap_left[st]     = 0;
      offered[st]      = 0;
      offered_data[st] = '0;
      stalls[st]       = 0;
      stall_run[st]    = 0;
    end
    ready_seen      = 0;
    for (int s = 0; s < 4; s++)
      taken[s] = 0;
    measuring       = 0;
    measured_cycles = 0;
    in_epoch_change = 0;
    worst_change_stalls = 0;
    stream_held_in_change = 0;
    collisions_apart = 0;
    ing_valid       = '0;
    egr_valid       = '0;
    for (int s = 0; s < 4; s++) begin
      ing_data[s] = '0;
      egr_data[s] = '0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (measuring)
      measured_cycles++;
    for (int st = 0; st < 8; st++) begin
      int     s;
      bit     egress;
      logic   ready;
      bit     took;
      event_t taken_event;
      s      = st / 2;
      egress = st % 2;
      ready  = egress ? egr_ready[s] : ing_ready[s];
      if (core_live && $isunknown(ready))
        fail($sformatf("slice %0d %s ready is unknown", s, egress ? "egress" : "ingress"));
      took = offered[st] && ready === 1'b1;
      if (offered[st] && ready === 1'b1 && !core_live)
        fail($sformatf("slice %0d %s took an event during reset", s, egress ? "egress" : "ingress"));
      if (took || !offered[st] || in_epoch_change || !ready_seen) begin
        stall_run[st] = 0;
      end else begin
        stall_run[st]++;
        if (stall_run[st] == STALL_LIMIT)
          fail($sformatf("slice %0d %s event waited %0d cycles outside an epoch change", s,
                         egress ? "egress" : "ingress", STALL_LIMIT));
      end
      if (took) begin
        taken_event = decode_event(s, egress, offered_data[st], cycle);
        model.charge(taken_event, offered_data[st]);
        if (measuring)
          taken[s]++;
        offered[st] = 0;
      end else if (offered[st]) begin
        if (measuring)
          stalls[st]++;
        if (in_epoch_change)
          change_stalls[st]++;
      end

      // Next offer
      if (!offered[st]) begin
        case (stream_mode[st])
          RANDOM: begin
            if (random_below(100) < traffic[st].offer_percent) begin
              offered[st]      = 1;
              offered_data[st] = random_event(traffic[st]);
            end
          end
          SCRIPT: begin
            if (script[st].size() != 0) begin
              if (script[st][0].gap > 0) begin
                script[st][0].gap--;
              end else begin
                offered[st]      = 1;
                offered_data[st] = script[st][0].data;
                void'(script[st].pop_front());
              end
            end
          end
          default: ;
        endcase
      end

      if (egress) begin
        egr_valid[s] <= offered[st];
        egr_data[s]  <= offered[st] ? offered_data[st] : '0;
      end else begin
        ing_valid[s] <= offered[st];
        ing_data[s]  <= offered[st] ? offered_data[st] : '0;
      end
    end
  end

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  function automatic void set_stream_ready(int mode);
    sink.ready_mode = mode;
    if (mode != READY_ALWAYS && in_epoch_change)
      stream_held_in_change = 1;
  endfunction

  // Withdraw every offer; the interface allows it before the handshake
  function automatic void stop_streams();
    for (int st = 0; st < 8; st++) begin
      stream_mode[st] = IDLE;
      script[st].delete();
    end
  endfunction

  // ===========================================================================
  // Reset behaviour
  // ===========================================================================
  // The synchronizers assert at once, so ready and valid outputs must be
  // low at every edge inside a reset, the first one included.
  int core_reset_edges;
  int ring_reset_edges;
  int resets_with_valid;

  initial begin
    core_reset_edges  = 0;
    ring_reset_edges  = 0;
    resets_with_valid = 0;
  end

  function automatic void check_core_outputs_low(string when);
    if (ing_ready !== 4'b0 || egr_ready !== 4'b0 || snap_tvalid !== 1'b0)
      fail($sformatf("event ready %b/%b or snap_tvalid %b is not low %s",
                     ing_ready, egr_ready, snap_tvalid, when));
  endfunction

  always @(posedge clk) begin
    if (rst_n && (ing_ready !== 4'b0 || egr_ready !== 4'b0))
      ready_seen = 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      check_core_outputs_low("at an edge inside the core reset");
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low inside the ring reset");
    end else begin
      ring_reset_edges = 0;
    end
  end

  // Both resets start high, so that the first reset is a falling edge on
  // whatever state the design powered up in.
  initial begin
    rst_n      = 1;
    ring_rst_n = 1;
    core_live  = 0;
  end

  // ===========================================================================
  // Register ring access
  // ===========================================================================
  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_EPOCH   = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS  = 16'h0003;
  localparam logic [15:0] REG_DATA    = 16'h0010;

  localparam int OP_ADVANCE     = 1;
  localparam int OP_READ        = 2;
  localparam int OP_CLEAR       = 3;
  localparam int OP_RAW_WRITE   = 4;
  localparam int OP_READ_STATUS = 5;

  localparam int TARGET_FLOW      = 0;
  localparam int TARGET_VF        = 1;
  localparam int TARGET_TENANT    = 2;
  localparam int TARGET_PC        = 3;
  localparam int TARGET_FLOW_WIDE = 4;
  localparam int TARGET_TOP_VF    = 5;
  localparam int TARGET_TOP_TENANT = 6;
  localparam int TARGET_TOP_PC    = 7;

  function automatic string status_text(logic [15:0] status);
    case (status)
      RING_DONE:    return "DONE";
      RING_REFUSED: return "REFUSED";
      RING_ERROR:   return "ERROR";
      RING_BUSY:    return "BUSY";
      16'hffff:     return "no answer";
      default:      return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic logic [31:0] command_word(int op, int target, int slice, int copy, int index);
    logic [31:0] word = '0;
    word[3:0]   = 4'(op);
    word[7:4]   = 4'(target);
    word[9:8]   = 2'(slice);
    word[10]    = 1'(copy);
    word[24:16] = 9'(index);
    return word;
  endfunction

  function automatic int data_words(int target);
    return target <= TARGET_PC ? 2 : target == TARGET_FLOW_WIDE ? 4 : 8;
  endfunction

  function automatic int target_level(int target);
    case (target)
      TARGET_FLOW, TARGET_FLOW_WIDE: return LVL_FLOW;
      TARGET_VF, TARGET_TOP_VF:      return LVL_VF;
      TARGET_TENANT, TARGET_TOP_TENANT:    return LVL_TENANT;
      default:                       return LVL_PC;
    endcase
  endfunction

  function automatic counts_t value_counts(int target, logic [255:0] value);
    if (target <= TARGET_PC)
      return narrow_counts(value[63:0]);
    if (target == TARGET_FLOW_WIDE)
      return block_counts(value[127:0]);
    return top_counts(value);
  endfunction

  // ===========================================================================
  // Epoch advance
  // ===========================================================================
  localparam int EPOCH_STALL_LIMIT = 2048;

  bit     snapshot_open;
  int     snapshots_checked;
  longint advance_cycle;
  longint advance_done_cycle;
  longint trailer_cycle;

  // ===========================================================================
  // Snapshot check
  // ===========================================================================
  always @(posedge clk) begin
    if (sink.records.size() != 0 && sink.records[sink.records.size() - 1][256])
      check_snapshot();
  end

  function automatic counts_t record_counts(logic [255:0] r);
    return top_counts(r);
  endfunction

  // Events behind a record, for the failure report
  function automatic void show_events(epoch_totals closed, int key, longint cut[SLICES], ref event_t held[$]);
    $display("  advance requested at cycle %0d, answered at cycle %0d; cuts %0d %0d %0d %0d",
             advance_cycle, advance_done_cycle, cut[0], cut[1], cut[2], cut[3]);
    foreach (closed.events[i]) begin
      event_t e = closed.events[i];
      bit     hit = 0;
      for (int l = 0; l < 4; l++)
        hit |= level_key(l, e.slice, event_index(e, l)) == key;
      if (hit && e.cycle >= advance_cycle - 1500)
        $display("  old epoch: cycle %0d slice %0d %s %0d B %0d p", e.cycle, e.slice, e.egress ? "egr" : "ing", e.bytes, e.packet);
    end
    foreach (model.current.events[i]) begin
      event_t e = model.current.events[i];
      bit     hit = 0;
      for (int l = 0; l < 4; l++)
        hit |= level_key(l, e.slice, event_index(e, l)) == key;
      if (hit && e.cycle <= advance_done_cycle + 400)
        $display("  new epoch: cycle %0d slice %0d %s %0d B %0d p", e.cycle, e.slice, e.egress ? "egr" : "ing", e.bytes, e.packet);
    end
  endfunction

  function automatic void check_snapshot();
    logic [256:0] records[$] = sink.records;
    counts_t      got[int];
    bit           got_saturated[int];
    int           expected_order[$];
    int           keys[$];
    int           position;
    int           mismatches;
    bit           flows_done;
    event_t       held[$];
    longint       cut[SLICES];
    epoch_totals  closed = model.closed;

    sink.records.delete();
    trailer_cycle = cycle;
    if (closed == null) begin
      fail($sformatf("a snapshot of %0d records arrived with no advance", records.size()));
      return;
    end

    // Header fields and order
    snapshot_keys(keys);
    expect_equal(records.size(), keys.size() + 1, "records in the snapshot");
    for (int i = SLICES * FLOW_ENTRIES; i < keys.size(); i++)
      expected_order.push_back(keys[i]);
    position   = 0;
    flows_done = 0;
    foreach (records[i]) begin
      logic [255:0] r    = records[i][255:0];
      bit           last = records[i][256];
      int kind  = int'(r[REC_TYPE_LSB +: 4]);
      int port  = int'(r[REC_PORT_LSB +: 2]);
      int index = int'(r[REC_INDEX_LSB +: 16]);
      int key   = record_key(kind, port, index);
      if (r[175:166] != 0 || r[255:225] != 0)
        fail($sformatf("record %0d (%s) has nonzero reserved bits", i, key_text(key)));
      if (r[REC_EPOCH_LSB +: 32] != closed.number)
        fail($sformatf("record %0d (%s) reports epoch %0d, expected %0d", i, key_text(key), r[REC_EPOCH_LSB +: 32], closed.number));
      if (last != (kind == REC_TRAILER))
        fail($sformatf("record %0d (%s) has snap_tlast %0b", i, key_text(key), last));
      if (kind == REC_TRAILER) begin
        if (r[159:0] != 160'(i) || port != 0 || index != 0)
          fail($sformatf("trailer %h does not count the %0d records before it", r[159:0], i));
        continue;
      end
      if (kind != REC_FLOW && kind != REC_PC && port != 0)
        fail($sformatf("record %0d (%s) has port %0d", i, key_text(key), port));
      if (kind == REC_FLOW && !flows_done) begin
        // FLOW records come first, in any order
      end else begin
        flows_done = 1;
        if (position >= expected_order.size() || expected_order[position] != key)
          fail($sformatf("record %0d is %s, out of the specified order", i, key_text(key)));
        position++;
      end
      if (got.exists(key))
        fail($sformatf("record %s appears twice", key_text(key)));
      got[key]           = record_counts(r);
      got_saturated[key] = r[REC_FLAGS_LSB];
    end
    foreach (keys[i])
      if (!got.exists(keys[i]))
        fail($sformatf("record %s is missing", key_text(keys[i])));

    // Events accepted while the advance was in flight: find the cut of each
    // slice from its own FLOW records, which only its events feed.
    model.held_events(held);
    for (int s = 0; s < SLICES; s++) begin
      counts_t diff = zero_counts();
      counts_t prefix = zero_counts();
      event_t  mine[$];
      int      n;
      bit      found = 0;
      for (int i = 0; i < FLOW_ENTRIES; i++) begin
        int key = record_key(REC_FLOW, s, i);
        if (got.exists(key) && !closed.saturating.exists(key))
          diff = add_counts(diff, sub_counts(got[key], closed.value(key)));
      end
      foreach (held[i])
        if (held[i].slice == s)
          mine.push_back(held[i]);
      n = 0;
      cut[s] = 64'h7fff_ffff_ffff_ffff;
      forever begin
        if (same_counts(prefix, diff)) begin
          cut[s] = n < mine.size() ? mine[n].cycle : 64'h7fff_ffff_ffff_ffff;
          found  = 1;
          break;
        end
        if (n >= mine.size())
          break;
        begin
          longint at = mine[n].cycle;
          while (n < mine.size() && mine[n].cycle == at) begin
            prefix = add_counts(prefix, event_counts(mine[n]));
            n++;
          end
        end
      end
      if (!found)
        fail($sformatf("slice %0d: FLOW totals differ from the model by %s, which no epoch cut explains",
                       s, counts_text(diff)));
    end
    model.settle(cut);

    // Every counter
    mismatches = 0;
    foreach (keys[i]) begin
      bit      saturated;
      counts_t want = closed.record(keys[i], saturated);
      if (!got.exists(keys[i]))
        continue;
      if (!same_counts(got[keys[i]], want) || got_saturated[keys[i]] != saturated) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("epoch %0d %s: got %s sat %0b, expected %s sat %0b", closed.number, key_text(keys[i]),
                         counts_text(got[keys[i]]), got_saturated[keys[i]], counts_text(want), saturated));
        if (mismatches <= 3)
          show_events(closed, keys[i], cut, held);
      end
    end
    if (mismatches > 12)
      fail($sformatf("epoch %0d: %0d records differ in all", closed.number, mismatches));

    // Level sums
    begin
      counts_t level_sum[4];
      int      kinds[4] = '{REC_FLOW, REC_VF, REC_TENANT, REC_PC};
      for (int l = 0; l < 4; l++)
        level_sum[l] = got.exists(record_key(REC_CLEARED, 0, l)) ? got[record_key(REC_CLEARED, 0, l)] : zero_counts();
      foreach (got[key])
        for (int l = 0; l < 4; l++)
          if (key_kind(key) == kinds[l])
            level_sum[l] = add_counts(level_sum[l], got[key]);
      for (int l = 0; l < 4; l++) begin
        counts_t want = add_counts(closed.charged, closed.planted[l]);
        if (closed.saturating.size() == 0 && !same_counts(level_sum[l], want))
          fail($sformatf("epoch %0d level %0d sums to %s, expected %s", closed.number, l,
                         counts_text(level_sum[l]), counts_text(want)));
      end
      $display("epoch %0d snapshot: %0d records, each level sums to %s", closed.number, records.size(),
               counts_text(level_sum[0]));
    end

    // Stall window of the epoch change
    in_epoch_change = 0;
    begin
      longint worst = 0;
      for (int st = 0; st < 8; st++)
        if (change_stalls[st] > worst)
          worst = change_stalls[st];
      $display("epoch %0d change: %0d cycles from ADVANCE to trailer, at most %0d stalled cycles on one stream",
               closed.number, trailer_cycle - advance_cycle, worst);
      // A run that sets collisions_apart judges its stalls net of collisions
      if (!stream_held_in_change && !collisions_apart && worst > EPOCH_STALL_LIMIT)
        fail($sformatf("a stream was held %0d cycles in the epoch change, above the %0d allowed", worst, EPOCH_STALL_LIMIT));
      if (worst > worst_change_stalls && !stream_held_in_change)
        worst_change_stalls = worst;
    end

    model.retire_closed();
    snapshot_open = 0;
    snapshots_checked++;
  endfunction

  // ===========================================================================
  // Stall window at the ports
  // ===========================================================================
  // The window opens at the ring edge that samples the header of an ADVANCE
  // request and closes at the core edge that takes the trailer. A stall is a
  // core edge with valid high and ready low on one stream.
  localparam logic [5:0] NODE_ID = 6'h2a;

  int     window_limit;
  bit     window_check;
  bit     window_open;
  bit     window_tready_low;
  bit     ring_payload_next;
  bit     command_header;
  longint stall_edges   [8];
  longint header_stalls [8];
  longint window_base   [8];
  longint window_stalls [8];
  longint window_worst  [8];
  longint header_cycle;
  longint window_start;
  longint window_length;
  int     windows_closed;

  initial begin
    if (!$value$plusargs("stall_limit=%d", window_limit))
      window_limit = EPOCH_STALL_LIMIT;
    window_check      = 0;
    window_open       = 0;
    window_tready_low = 0;
    ring_payload_next = 0;
    command_header    = 0;
    windows_closed    = 0;
    for (int st = 0; st < 8; st++) begin
      stall_edges[st]  = 0;
      window_worst[st] = 0;
    end
  end

  function automatic string stream_text(int st);
    string direction = "ingress";
    if (st % 2 == 1)
      direction = "egress";
    return $sformatf("slice %0d %s", st / 2, direction);
  endfunction

  // Header and payload alternate from the first valid word after the ring reset
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_payload_next = 0;
      command_header    = 0;
    end else if (ring_in_valid === 1'b1) begin
      if (!ring_payload_next) begin
        command_header = ring_in_data[31:30] == 2'd1 && ring_in_data[29:24] == NODE_ID
                      && ring_in_data[23] && ring_in_data[15:0] == REG_COMMAND;
        if (command_header) begin
          header_cycle  = cycle;
          header_stalls = stall_edges;
        end
      end else begin
        if (command_header && ring_in_data[3:0] == 4'(OP_ADVANCE) && !window_open && rst_n) begin
          window_open       = 1;
          window_tready_low = 0;
          window_start      = header_cycle;
          window_base       = header_stalls;
        end
        command_header = 0;
      end
      ring_payload_next = !ring_payload_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      window_open = 0;
    end else begin
      for (int st = 0; st < 8; st++) begin
        logic valid;
        logic ready;
        valid = st % 2 ? egr_valid[st / 2] : ing_valid[st / 2];
        ready = st % 2 ? egr_ready[st / 2] : ing_ready[st / 2];
        if (valid === 1'b1 && ready !== 1'b1)
          stall_edges[st]++;
      end
      if (window_open && snap_tready !== 1'b1)
        window_tready_low = 1;
      if (window_open && snap_tvalid === 1'b1 && snap_tready === 1'b1 && snap_tlast === 1'b1)
        close_window();
    end
  end

  function automatic void close_window();
    int worst = 0;
    window_open   = 0;
    window_length = cycle - window_start;
    windows_closed++;
    for (int st = 0; st < 8; st++) begin
      window_stalls[st] = stall_edges[st] - window_base[st];
      if (window_stalls[st] > window_stalls[worst])
        worst = st;
      if (window_stalls[st] > window_worst[st])
        window_worst[st] = window_stalls[st];
    end
    $display("stall window: %0d cycles from the ADVANCE header to the trailer, stalls %0d %0d %0d %0d %0d %0d %0d %0d",
             window_length, window_stalls[0], window_stalls[1], window_stalls[2], window_stalls[3],
             window_stalls[4], window_stalls[5], window_stalls[6], window_stalls[7]);
    if (window_check && !window_tready_low && window_stalls[worst] > window_limit)
      fail($sformatf("%s had %0d stalled cycles in the epoch change, above the limit of %0d",
                     stream_text(worst), window_stalls[worst], window_limit));
  endfunction

  // ===========================================================================
  // Steps and runs
  // ===========================================================================
  // Every step that waits, and every run, is a method of this class. The
  // simulator copies a module task into each of its callers, and the runs
  // call these steps from hundreds of places.
  class bench_runs;

    // -------------------------------------------------------------------------
    // Streams
    // -------------------------------------------------------------------------
    task automatic drain_streams(int max_cycles = 20000);
      int waited = 0;
      while (!scripts_done() && waited < max_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (!scripts_done())
        fail("scripted events were not taken in time");
      stop_streams();
      repeat (2) @(posedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // The reset is asserted a fraction of a period after the call, so that it
    // never falls on the clock edge at which the caller woke up.
    task automatic core_reset_begin();
      #(period_ns * 0.3);
      if (snap_tvalid === 1'b1)
        resets_with_valid++;
      rst_n     = 0;
      core_live = 0;
      ready_seen      = 0;
      in_epoch_change = 0;
      fork
        begin
          #(0.02);
          check_core_outputs_low("20 ps after the core reset was asserted");
        end
      join_none
      model.reset(0);
      epoch_number = 0;
      sink.records.delete();
      snapshot_open = 0;
    endtask

    task automatic core_reset_end();
      rst_n = 1;
      fork
        begin
          repeat (3) @(posedge clk);
          core_live = 1;
        end
      join_none
    endtask

    task automatic pulse_core_reset(real low_ns);
      core_reset_begin();
      #(low_ns);
      core_reset_end();
    endtask

    task automatic pulse_ring_reset(real low_ns);
      ring_rst_n = 0;
      ring.drop_outstanding();
      #(low_ns);
      ring_rst_n = 1;
    endtask

    task automatic pulse_both_resets(real low_ns);
      core_reset_begin();
      ring_rst_n = 0;
      ring.drop_outstanding();
      #(low_ns);
      ring_rst_n = 1;
      core_reset_end();
    endtask

    // Wait until every event ready output is high after the core reset
    task automatic wait_init(int max_cycles = 2000);
      int waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while ((ing_ready !== 4'hf || egr_ready !== 4'hf) && waited < max_cycles);
      if (ing_ready !== 4'hf || egr_ready !== 4'hf)
        fail($sformatf("event ready outputs not high %0d cycles after reset", max_cycles));
    endtask

    // The first reset falls before the first clock edge, so no assertion in
    // the design samples its random power-up state.
    task automatic start_up();
      #(0.3);
      pulse_both_resets(reset_ns);
      wait_init();
    endtask

    // -------------------------------------------------------------------------
    // Register ring access
    // -------------------------------------------------------------------------
    task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic [15:0] want = RING_DONE);
      logic [15:0] status;
      ring.access(0, address, 0, status, data);
      if (status != want)
        fail($sformatf("read of 0x%04h answered %s, expected %s", address, status_text(status), status_text(want)));
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data, input logic [15:0] want = RING_DONE);
      logic [15:0] status;
      logic [31:0] unused;
      ring.access(1, address, data, status, unused);
      if (status != want)
        fail($sformatf("write of 0x%04h answered %s, expected %s", address, status_text(status), status_text(want)));
      if (status == RING_DONE && unused != 0)
        fail($sformatf("write of 0x%04h answered with payload %08h", address, unused));
    endtask

    task automatic command(int op, int target, int slice, int copy, int index, output logic [15:0] status);
      logic [31:0] unused;
      ring.access(1, REG_COMMAND, command_word(op, target, slice, copy, index), status, unused);
    endtask

    task automatic read_data(int words, output logic [255:0] value);
      logic [31:0] word;
      value = '0;
      for (int w = 0; w < words; w++) begin
        reg_read(REG_DATA + 16'(w), word);
        value[32*w +: 32] = word;
      end
    endtask

    task automatic write_data(int words, logic [255:0] value);
      for (int w = 0; w < words; w++)
        reg_write(REG_DATA + 16'(w), value[32*w +: 32]);
    endtask

    // READ or CLEAR of one location, with its value
    task automatic counter_op(int op, int target, int slice, int copy, int index,
                              output logic [255:0] value, output logic [15:0] status);
      command(op, target, slice, copy, index, status);
      value = '0;
      if (status == RING_DONE || status == RING_ERROR)
        read_data(data_words(target), value);
    endtask

    task automatic raw_write(int target, int slice, int copy, int index, logic [255:0] value);
      logic [15:0] status;
      write_data(data_words(target), value);
      command(OP_RAW_WRITE, target, slice, copy, index, status);
      if (status != RING_DONE)
        fail($sformatf("RAW_WRITE target %0d slice %0d index %0d answered %s", target, slice, index, status_text(status)));
    endtask

    task automatic read_status(int slice, int index, output logic [63:0] value);
      logic [15:0]  status;
      logic [255:0] data;
      command(OP_READ_STATUS, 0, slice, 0, index, status);
      if (status != RING_DONE)
        fail($sformatf("READ_STATUS %0d of slice %0d answered %s", index, slice, status_text(status)));
      read_data(2, data);
      value = data[63:0];
    endtask

    // CLEAR of a location in the current epoch; the model moves the value
    task automatic clear_counter(int target, int slice, int index, bit traffic_on, output counts_t value);
      logic [255:0] data;
      logic [15:0]  status;
      int           level = target_level(target);
      int           record_slice = slice;
      int           record_index = index;
      counter_op(OP_CLEAR, target, slice, parity(), index, data, status);
      if (status != RING_DONE)
        fail($sformatf("CLEAR target %0d slice %0d index %0d answered %s", target, slice, index, status_text(status)));
      value = value_counts(target, data);
      if (target <= TARGET_PC && data[63:0] != encode_narrow(value, parity()))
        fail($sformatf("CLEAR of narrow target %0d index %0d returned %016h, not a clean word of the current tag",
                       target, index, data[63:0]));
      if (target == TARGET_TOP_PC) begin
        record_slice = index / 8;
        record_index = index % 8;
      end
      model.clear(level, record_slice, record_index, value, target <= TARGET_PC);
      if (traffic_on)
        model.mark_inexact(record_slice, level, record_index);
    endtask

    // READ of a narrow entry, checked against the model where it is exact
    // An isolated entry is one that no running stream can reach.
    task automatic check_narrow(int target, int slice, int index, bit isolated = 0, bit required = 0);
      logic [255:0] data;
      logic [15:0]  status;
      counts_t      want;
      counts_t      got;
      bit           exact;
      int           level = target_level(target);
      counter_op(OP_READ, target, slice, 0, index, data, status);
      if (status != RING_DONE) begin
        fail($sformatf("READ of narrow target %0d slice %0d index %0d answered %s", target, slice, index, status_text(status)));
        return;
      end
      got   = narrow_counts(data[63:0]);
      exact = model.narrow_expected(slice, level, index, want) && (isolated || streams_quiet());
      if (required && !exact)
        fail($sformatf("the model has no exact value for narrow target %0d slice %0d index %0d", target, slice, index));
      if (data[63:0] != encode_narrow(got, parity()))
        fail($sformatf("READ of narrow target %0d index %0d gave %016h, not a clean word with tag %0d",
                       target, index, data[63:0], parity()));
      if (exact && !same_counts(got, want))
        fail($sformatf("narrow target %0d slice %0d index %0d holds %s, expected %s",
                       target, slice, index, counts_text(got), counts_text(want)));
      if (got.ing_packets > threshold(index) || got.egr_packets > threshold(index))
        fail($sformatf("narrow target %0d index %0d holds %0d/%0d packets above its threshold %0d",
                       target, index, got.ing_packets, got.egr_packets, threshold(index)));
      if (got.ing_bytes > byte_limit(index) || got.egr_bytes > byte_limit(index))
        fail($sformatf("narrow target %0d index %0d holds %0d/%0d bytes above its byte limit %0d",
                       target, index, got.ing_bytes, got.egr_bytes, byte_limit(index)));
    endtask

    // -------------------------------------------------------------------------
    // Epoch advance
    // -------------------------------------------------------------------------
    task automatic advance(output logic [15:0] status);
      logic [31:0] unused;
      model.begin_advance();
      advance_cycle = cycle;
      if (!snapshot_open) begin
        for (int st = 0; st < 8; st++)
          change_stalls[st] = 0;
        in_epoch_change       = 1;
        stream_held_in_change = sink.ready_mode != READY_ALWAYS;
      end
      ring.access(1, REG_COMMAND, command_word(OP_ADVANCE, 0, 0, 0, 0), status, unused);
      if (status == RING_DONE && !model.advancing)
        fail("ADVANCE answered DONE while the last snapshot was still open");
      if (status == RING_DONE) begin
        epoch_number++;
        snapshot_open      = 1;
        advance_done_cycle = cycle;
        model.end_advance(1, epoch_number);
      end else begin
        model.end_advance(0, epoch_number);
        if (!snapshot_open)
          in_epoch_change = 0;
      end
    endtask

    task automatic advance_expect_done();
      logic [15:0] status;
      advance(status);
      if (status != RING_DONE)
        fail($sformatf("ADVANCE answered %s, expected DONE", status_text(status)));
    endtask

    task automatic wait_snapshot(int max_cycles = 30000);
      int checked = snapshots_checked;
      int waited  = 0;
      while (snapshots_checked == checked && waited < max_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (snapshots_checked == checked)
        fail($sformatf("no complete snapshot %0d cycles after the advance", max_cycles));
    endtask

    `include "kerrera_ctr_runs.svh"

  endclass

  bench_runs runs;

  initial begin
    wait (model != null);
    runs = new();
    case (test_name)
      "workload":     runs.run_workload();
      "spacing":      runs.run_spacing();
      "hot":          runs.run_hot();
      "offsets":      runs.run_offsets();
      "backpressure": runs.run_backpressure();
      "ring":         runs.run_ring();
      "resets":       runs.run_resets();
      "crossing":     runs.run_crossing();
      "stall":        runs.run_stall();
      "stall_every_entry": runs.run_stall_every_entry();
      "stall_collide": runs.run_stall_collide();
      "stall_net":    runs.run_stall_net();
      "flow_epoch":   runs.run_flow_epoch();
      "late_flush":   runs.run_late_flush();
      "byte_limit":   runs.run_byte_limit();
      "byte_burst":   runs.run_byte_burst();
      default: begin
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
