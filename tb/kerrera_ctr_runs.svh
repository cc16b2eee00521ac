// =============================================================================
// kerrera_ctr_runs.svh  --  directed and random runs of the testbench
// =============================================================================

    // ---------------------------------------------------------------------------
    // Common steps
    // ---------------------------------------------------------------------------
    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    // Lowest accepted rate of the four slices over a measured window
    task automatic measure_rate(int window, output real lowest);
      for (int s = 0; s < 4; s++)
        taken[s] = 0;
      for (int st = 0; st < 8; st++)
        stalls[st] = 0;
      measured_cycles = 0;
      measuring = 1;
      wait_cycles(window);
      measuring = 0;
      lowest = 2.0;
      for (int s = 0; s < 4; s++) begin
        real rate = real'(taken[s]) / real'(measured_cycles);
        if (rate < lowest)
          lowest = rate;
      end
    endtask

    function automatic traffic_t single_entry(int flow, int vf, int tenant, int port_class);
      traffic_t t = full_traffic();
      int index[4] = '{flow, vf, tenant, port_class};
      for (int l = 0; l < 4; l++) begin
        t.lo[l]   = index[l];
        t.span[l] = 1;
      end
      t.packet_percent = 100;
      return t;
    endfunction

    function automatic traffic_t avoiding(int flow, int vf, int tenant, int port_class, int offer);
      traffic_t t = full_traffic();
      t.avoid         = '{flow, vf, tenant, port_class};
      t.offer_percent = offer;
      return t;
    endfunction

    task automatic check_status_bits(logic [31:0] mask, logic [31:0] want, string what);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if ((status & mask) != want)
        fail($sformatf("STATUS is %08h, expected %08h under mask %08h (%s)", status, want, mask, what));
    endtask

    // ---------------------------------------------------------------------------
    // DATA words
    // ---------------------------------------------------------------------------
    function automatic logic [255:0] data_pattern(logic [31:0] base);
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = base + 32'(w);
      return value;
    endfunction

    task automatic fill_data_words(int first, int last, logic [255:0] value);
      for (int w = first; w <= last; w++)
        reg_write(REG_DATA + 16'(w), value[32*w +: 32]);
    endtask

    task automatic expect_data_words(int first, int last, logic [255:0] want, string when);
      logic [31:0] word;
      for (int w = first; w <= last; w++) begin
        reg_read(REG_DATA + 16'(w), word);
        if (word !== want[32*w +: 32])
          fail($sformatf("DATA%0d is %08h %s, expected %08h", w, word, when, want[32*w +: 32]));
      end
    endtask

    // A refused command and one DATA word read back, the next word each time
    task automatic expect_refused(int op, int target, int slice, int index, logic [255:0] kept, inout int word);
      logic [15:0] status;
      string       what;
      what = $sformatf("op %0d target %0d slice %0d index %0d", op, target, slice, index);
      command(op, target, slice, 0, index, status);
      if (status != RING_REFUSED)
        fail($sformatf("command %s answered %s, expected REFUSED", what, status_text(status)));
      expect_data_words(word, word, kept, {"after the refused command ", what});
      word = (word + 1) % 8;
    endtask

    // ---------------------------------------------------------------------------
    // workload: both streams of every slice offered every cycle
    // ---------------------------------------------------------------------------
    localparam int ROTATION_PASSES = 66;

    task automatic run_workload();
      real lowest;
      start_up();
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(200);

      measure_rate(3000, lowest);
      $display("FIGURE slice_events_per_cycle %0.4f", lowest);
      for (int st = 0; st < 8; st++)
        if (stalls[st] != 0)
          $display("slice %0d %s: %0d cycles offered and not taken in the window", st / 2,
                   st % 2 ? "egress" : "ingress", stalls[st]);
      if (lowest < 2.0)
        fail($sformatf("a slice took %0.4f events per cycle with both streams offered every cycle", lowest));

      advance_expect_done();
      wait_cycles(600);
      stop_streams();
      wait_snapshot();

      // Both streams of every slice on one entry, rotating evenly over tenants
      // 0 to 255 for 66 passes, so that every tenant reaches its threshold.
      // The thresholds differ by entry, which spreads the overflows.
      wait_cycles(20);
      for (int pass = 0; pass < ROTATION_PASSES + 3; pass++)
        for (int i = 0; i < TENANT_ENTRIES; i++)
          for (int s = 0; s < 4; s++) begin
            add_script(2*s, 0, make_event(i, i, i, i % 8, random_below(16384), 1));
            add_script(2*s+1, 0, make_event(i, i, i, i % 8, random_below(16384), 1));
          end
      for (int st = 0; st < 8; st++)
        stream_mode[st] = SCRIPT;
      wait_cycles(10);
      measure_rate(ROTATION_PASSES * TENANT_ENTRIES, lowest);
      $display("FIGURE rotation_events_per_cycle %0.4f", lowest);
      if (lowest < 2.0)
        fail($sformatf("a slice took %0.4f events per cycle on traffic rotating over every tenant", lowest));
      advance_expect_done();
      drain_streams();
      wait_snapshot();
      $display("FIGURE epoch_change_stall_cycles %0d", worst_change_stalls);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ---------------------------------------------------------------------------
    // spacing: one entry hit at every spacing from 1 to 6 cycles
    // ---------------------------------------------------------------------------
    task automatic run_spacing();
      logic [255:0] data;
      logic [15:0]  status;
      counts_t      value;
      start_up();
      for (int d = 1; d <= 6; d++) begin
        int s       = d % 4;
        int flow    = 17 * d;
        int vf      = 33 * d + 1;
        int tenant  = 11 * d + 2;
        int pc      = d % 8;
        int targets[4] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
        int index[4]   = '{flow, vf, tenant, pc};

        // Hits on one entry, other traffic around it
        for (int st = 0; st < 8; st++) begin
          stream_mode[st] = RANDOM;
          traffic[st]     = avoiding(-1, -1, -1, -1, 50);
        end
        traffic[2*s+1] = avoiding(flow, vf, tenant, pc, 60);
        stream_mode[2*s] = SCRIPT;
        for (int i = 0; i < 72; i++)
          add_script(2*s, i == 0 ? 0 : d - 1, make_event(flow, vf, tenant, pc, 900 + 7 * d + i, 1));

        // The same spacing on the other slices, on entries whose banks move
        // with the spacing, so each bank meets several spacings over the run
        for (int other = 0; other < 4; other++) begin
          int bank = (d + other) % 4;
          int hit[4];
          if (other == s)
            continue;
          hit = '{4 * (12 * d + other) + (bank + 1) % 4, 4 * (10 * d + other) + bank,
                  4 * (6 * d + other) + (bank + 2) % 4, (d + other) % 8};
          traffic[2*other+1] = avoiding(hit[0], hit[1], hit[2], hit[3], 60);
          stream_mode[2*other] = SCRIPT;
          for (int i = 0; i < 72; i++)
            add_script(2*other, i == 0 ? 0 : d - 1, make_event(hit[0], hit[1], hit[2], hit[3], 500 + 3 * i, 1));
        end
        wait_cycles(30 * d);

        // A control access on the same bank while the hits go on
        counter_op(OP_READ, TARGET_VF, s, 0, vf ^ 4, data, status);
        if (status != RING_DONE)
          fail($sformatf("READ of a neighbour of VF %0d answered %s", vf, status_text(status)));
        if (d % 2 == 1)
          advance_expect_done();
        else
          clear_counter(targets[(d / 2) % 4], s, index[(d / 2) % 4], 1, value);

        for (int other = 0; other < 4; other++)
          wait (script[2*other].size() == 0 && !offered[2*other]);
        stop_streams();
        wait_cycles(60);
        if (snapshot_open)
          wait_snapshot();
        for (int l = 0; l < 4; l++)
          check_narrow(targets[l], s, index[l]);
      end
      advance_expect_done();
      wait_snapshot();

      // The sweep leaves every port class with the new tag
      for (int slice = 0; slice < 4; slice++)
        for (int p = 0; p < PC_ENTRIES; p++)
          check_narrow(TARGET_PC, slice, p, 1, 1);
    endtask

    // ---------------------------------------------------------------------------
    // hot: one hot entry per level at full rate across several advances
    // ---------------------------------------------------------------------------
    // READ command of a narrow entry, with the ring cycles from its
    // consumption by the node to its answer
    task automatic timed_read(int target, int slice, int index, output longint latency);
      logic [15:0] status;
      logic [31:0] unused;
      int          tag;
      tag = ring.send_request(1, REG_COMMAND, command_word(OP_READ, target, slice, 0, index));
      ring.wait_answer(tag, 4000, status, unused);
      latency = ring.answered_at[tag] - ring.consumed_at[tag];
      if (status != RING_DONE || !ring.consumed[tag]) begin
        fail($sformatf("READ of target %0d slice %0d index %0d answered %s", target, slice, index, status_text(status)));
        latency = 0;
      end
    endtask

    // Plant an error into a narrow entry that holds a known, clean value
    task automatic plant_error(int target, int slice, int index, logic [63:0] flip);
      logic [255:0] data;
      logic [15:0]  status;
      counter_op(OP_READ, target, slice, 0, index, data, status);
      if (status != RING_DONE)
        fail($sformatf("READ before planting an error answered %s", status_text(status)));
      raw_write(target, slice, 0, index, {192'd0, data[63:0] ^ flip});
      if ($countones(flip) == 2)
        model.lose(target_level(target), slice, index, narrow_counts(data[63:0]));
    endtask

    // Data bit of a code position, which skips the powers of two
    function automatic int position_bit(int position);
      int bit_index = -1;
      for (int p = 3; p <= position; p++)
        if ((p & (p - 1)) != 0)
          bit_index++;
      return bit_index;
    endfunction

    // Single-bit errors in every bank of every level and slice
    // Each position has syndrome bit 3 set among others. The position turns
    // with slice, level and bank, so every bank of a level meets all three
    // over the four slices.
    localparam int PLANT_ROW = 30;

    task automatic plant_every_bank();
      int          targets[3]   = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT};
      int          positions[3] = '{15, 45, 58};
      logic [63:0] counted[4];
      logic [63:0] value;
      for (int s = 0; s < 4; s++)
        read_status(s, 0, counted[s]);

      for (int s = 0; s < 4; s++)
        for (int l = 0; l < 3; l++)
          for (int bank = 0; bank < BANKS; bank++) begin
            int index    = BANKS * PLANT_ROW + bank;
            int position = positions[(s + l + bank) % 3];
            plant_error(targets[l], s, index, 64'd1 << position_bit(position));
            check_narrow(targets[l], s, index, 1, 1);
          end

      for (int s = 0; s < 4; s++) begin
        read_status(s, 0, value);
        expect_equal(value, counted[s] + 3 * BANKS,
                     $sformatf("single-bit errors of slice %0d after one read back from each planted entry", s));
      end
    endtask

    task automatic run_hot();
      int           hot_flow[4] = '{100, 101, 102, 103};
      int           hot_tenant[4] = '{9, 9, 9, 10};
      int           targets[3]  = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT};
      int           neighbour[3];
      real          lowest;
      real          worst_rate = 2.0;
      longint       latency;
      longint       quiet_latency = 0;
      longint       hot_latency   = 0;
      logic [63:0]  count[4];
      logic [63:0]  value;
      start_up();

      // Control reads of the hot banks while they are idle
      for (int s = 0; s < 3; s++) begin
        neighbour = '{hot_flow[s] + 4, 7 + 4, 9 + 4};
        timed_read(targets[s], s, neighbour[s], latency);
        if (latency > quiet_latency)
          quiet_latency = latency;
      end

      for (int s = 0; s < 4; s++) begin
        stream_mode[2*s]   = RANDOM;
        stream_mode[2*s+1] = RANDOM;
        traffic[2*s]       = single_entry(hot_flow[s], 7, hot_tenant[s], 2);
        traffic[2*s+1]     = single_entry(hot_flow[s], 7, hot_tenant[s], 2);
      end
      wait_cycles(100);
      for (int round = 0; round < 3; round++) begin
        measure_rate(600, lowest);
        if (lowest < worst_rate)
          worst_rate = lowest;

        // A control read of a row in each hot bank, then an advance at once
        if (round == 0) begin
          for (int s = 0; s < 3; s++) begin
            neighbour = '{hot_flow[s] + 4, 7 + 4, 9 + 4};
            timed_read(targets[s], s, neighbour[s], latency);
            if (latency > hot_latency)
              hot_latency = latency;
            check_narrow(targets[s], s, neighbour[s], 1);
          end
          $display("control read of a hot bank: %0d ring cycles from the node to the answer, %0d when idle",
                   hot_latency, quiet_latency);
          if (hot_latency > quiet_latency + 4)
            fail($sformatf("a control read of a hot bank took %0d ring cycles, above the %0d of an idle bank plus 4",
                           hot_latency, quiet_latency));
        end

        // Errors planted in hot entries, met by back-to-back updates
        if (round == 1) begin
          stop_streams();
          wait_cycles(60);
          for (int s = 0; s < 4; s++)
            read_status(s, s < 2 ? 0 : 1, count[s]);
          plant_error(TARGET_FLOW, 0, hot_flow[0], 64'd1 << 11);
          plant_error(TARGET_VF, 1, 7, 64'd1 << 61);
          plant_error(TARGET_TENANT, 2, 9, 64'h3 << 30);
          plant_error(TARGET_VF, 3, 7, (64'd1 << 2) | (64'd1 << 58));
          for (int st = 0; st < 8; st++)
            stream_mode[st] = RANDOM;
          wait_cycles(200);
        end

        advance_expect_done();
        wait_snapshot();
      end
      stop_streams();

      // Each planted error counted once, though every update behind the first
      // met it in the pipeline
      read_status(0, 0, value);
      expect_equal(value, count[0] + 1, "single-bit errors of slice 0 after one planted in a hot entry");
      read_status(1, 0, value);
      expect_equal(value, count[1] + 1, "single-bit errors of slice 1 after one planted in a hot entry");
      read_status(0, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b0, 9'(hot_flow[0]), 2'(LVL_FLOW)}, "error log of slice 0");
      read_status(1, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b0, 9'd7, 2'(LVL_VF)}, "error log of slice 1");
      read_status(2, 1, value);
      expect_equal(value, count[2] + 1, "double-bit errors of slice 2 after one planted in a hot entry");
      read_status(2, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b1, 9'd9, 2'(LVL_TENANT)}, "error log of slice 2");
      read_status(3, 1, value);
      expect_equal(value, count[3] + 1, "double-bit errors of slice 3 after one planted in a hot entry");
      read_status(3, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b1, 9'd7, 2'(LVL_VF)}, "error log of slice 3");

      // A single-bit error met by updates two and three cycles apart, whose
      // reads of the stale word must not count it again
      for (int s = 0; s < 4; s++) begin
        int vf = 80 + (s + 2) % 4;
        read_status(s, 0, count[s]);
        plant_error(TARGET_VF, s, vf, 64'd1 << (9 + s));
        for (int i = 0; i < 7; i++)
          add_script(2*s, i == 0 ? 0 : 1 + i / 4, make_event(200 + s, vf, 50, 1, 300 + i, 1));
        stream_mode[2*s] = SCRIPT;
      end
      drain_streams();
      wait_cycles(20);
      for (int s = 0; s < 4; s++) begin
        read_status(s, 0, value);
        expect_equal(value, count[s] + 1, $sformatf("single-bit errors of slice %0d after one met by spaced updates", s));
        check_narrow(TARGET_VF, s, 80 + (s + 2) % 4, 1, 1);
      end

      plant_every_bank();

      $display("FIGURE hot_events_per_cycle %0.4f", worst_rate);
      $display("FIGURE epoch_change_stall_cycles %0d", worst_change_stalls);
      if (worst_rate < 2.0)
        fail($sformatf("a slice took %0.4f events per cycle on a hot entry outside the epoch change", worst_rate));
    endtask

    // ---------------------------------------------------------------------------
    // offsets: advances against events entering the skid buffers
    // ---------------------------------------------------------------------------
    task automatic run_offsets();
      logic [15:0] status;
      logic [31:0] word;
      traffic_t    low_rows = full_traffic();
      low_rows.span = '{16, 16, 16, 8};
      start_up();
      for (int offset = 0; offset < 7; offset++) begin
        traffic_t sparse = full_traffic();
        sparse.offer_percent = 35;
        set_all_streams(RANDOM, sparse);
        wait_cycles(80);

        // Every stream offers on every cycle around the advance, starting a
        // given number of core cycles after a ring edge.
        // Half of the events go to the first rows of every bank, which the
        // sweeps visit first.
        @(posedge ring_clk);
        wait_cycles(offset);
        for (int st = 0; st < 8; st++) begin
          stream_mode[st] = SCRIPT;
          for (int i = 0; i < 90; i++)
            add_script(st, 0, random_event(i % 2 ? low_rows : full_traffic()));
        end
        advance_expect_done();

        // A second advance and an epoch write while the snapshot runs
        if (offset == 3) begin
          advance(status);
          if (status != RING_REFUSED)
            fail($sformatf("ADVANCE during a snapshot answered %s, expected REFUSED", status_text(status)));
          reg_write(REG_EPOCH, 32'h0000_1000, RING_REFUSED);
          check_status_bits(32'h6, 32'h6, "snapshot running, advance refused");
          reg_write(REG_STATUS, 32'h4);
          check_status_bits(32'h4, 32'h0, "refused bit cleared by writing one");
        end
        drain_streams();
        wait_snapshot();
        check_status_bits(32'h3, 32'h1, "initialized, no snapshot");
      end

      // Ingress events wait in their input queue behind a bank collision while
      // the egress stream, idle half the time, brings events on the same tenant.
      // Across the advance an old-stamped ingress head then meets a new-stamped
      // egress head, and the two must not be combined. Flow groups and VFs
      // differ, so a wrong combination shows in the sums. The port classes
      // differ in the first two rounds and match in the last two.
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < 4; s++) begin
          int tenant = 40 + 8 * round + s;
          int pc     = (round + s) % 8;
          int egr_pc = round < 2 ? (pc + 1) % 8 : pc;
          for (int i = 0; i < 500; i++) begin
            add_script(2*s, 0, make_event(4 * random_below(128), 4 * random_below(128) + 1, tenant, pc,
                                          random_below(16384), 1));
            add_script(2*s+1, random_below(3), make_event(4 * random_below(128), 4 * random_below(128) + 2,
                                                          tenant, egr_pc, random_below(16384), 1));
          end
        end
        for (int st = 0; st < 8; st++)
          stream_mode[st] = SCRIPT;
        wait_cycles(150 + 7 * round);
        advance_expect_done();
        drain_streams();
        wait_snapshot();
      end

      // The epoch number written takes bits 31:1 and keeps the parity
      reg_write(REG_EPOCH, 32'h0001_2344);
      epoch_number = {31'h0000_91a2, epoch_number[0]};
      model.set_epoch_number(epoch_number);
      reg_read(REG_EPOCH, word);
      expect_equal(word, epoch_number, "EPOCH after a write");
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(300);
      advance_expect_done();
      stop_streams();
      wait_snapshot();
      reg_read(REG_EPOCH, word);
      expect_equal(word, epoch_number, "EPOCH after an advance");
    endtask

    // ---------------------------------------------------------------------------
    // backpressure: stream held, overflows at every level, largest counts
    // ---------------------------------------------------------------------------
    task automatic run_backpressure();
      counts_t      biggest;
      counts_t      near_full;
      counts_t      four;
      logic [63:0]  count;
      real          lowest;
      start_up();

      // Largest counts of a maximum-length epoch, planted in the current copy
      biggest.ing_packets = (64'd1 << 24) - 1 - 200;
      biggest.ing_bytes   = biggest.ing_packets * 16383;
      biggest.egr_packets = (64'd1 << 24) - 1 - 300;
      biggest.egr_bytes   = biggest.egr_packets * 16383 - 12345;
      four.ing_packets  = biggest.ing_packets * 4;
      four.ing_bytes    = biggest.ing_bytes * 4;
      four.egr_packets  = biggest.egr_packets * 4;
      four.egr_bytes    = biggest.egr_bytes * 4;
      for (int s = 0; s < 4; s++) begin
        raw_write(TARGET_FLOW_WIDE, s, parity(), 500 + s, {128'd0, count_block(biggest)});
        model.plant(LVL_FLOW, s, 500 + s, biggest, 0);
        raw_write(TARGET_TOP_PC, 0, parity(), 8 * s + 6, top_word(biggest));
        model.plant(LVL_PC, s, 6, biggest, 0);
      end
      raw_write(TARGET_TOP_VF, 0, parity(), 300, top_word(four));
      model.plant(LVL_VF, 0, 300, four, 0);
      raw_write(TARGET_TOP_TENANT, 0, parity(), 200, top_word(four));
      model.plant(LVL_TENANT, 0, 200, four, 0);

      // Traffic into the planted entries, and byte-only overflows
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 150; i++) begin
          add_script(2*s, 0, make_event(500 + s, 300, 200, 6, 16383, 1));
          add_script(2*s+1, 0, make_event(500 + s, 300, 200, 6, 16000 + i, 1));
        end
      for (int i = 0; i < 300; i++)
        add_script(0, 0, make_event(3, 5, 6, 1, 16383, 0));
      for (int st = 0; st < 8; st++)
        stream_mode[st] = SCRIPT;
      drain_streams();
      wait_cycles(50);

      // Snapshot under a held stream while the events go on
      set_all_streams(RANDOM, avoiding(444, -1, -1, -1, 100));
      set_stream_ready(READY_LOW);
      advance_expect_done();
      wait_cycles(2500);
      measure_rate(1000, lowest);
      $display("FIGURE held_stream_events_per_cycle %0.4f", lowest);
      if (lowest < 1.9)
        fail($sformatf("a slice took %0.4f events per cycle while the stream was held", lowest));
      if (sink.records.size() != 0)
        fail("records were taken while snap_tready was low");
      stop_streams();
      set_stream_ready(READY_RANDOM);
      wait_snapshot();
      set_stream_ready(READY_ALWAYS);

      // A slice wide count driven into saturation
      near_full = zero_counts();
      near_full.ing_packets = (64'd1 << 24) - 3;
      raw_write(TARGET_FLOW_WIDE, 1, parity(), 444, {128'd0, count_block(near_full)});
      model.plant(LVL_FLOW, 1, 444, near_full, 0);
      model.expect_saturation(LVL_FLOW, 1, 444);
      for (int i = 0; i < 40; i++)
        add_script(2, 1, make_event(444, 10, 11, 3, 100, 1));
      stream_mode[2] = SCRIPT;
      drain_streams();
      advance_expect_done();
      wait_snapshot();
      read_status(1, 5, count);
      if (count == 0)
        fail("the slice counted no wide saturation");
      check_status_bits(32'h8, 32'h8, "saturated record streamed");
      reg_write(REG_STATUS, 32'h8);
      check_status_bits(32'h8, 32'h0, "saturation bit cleared by writing one");

      // Wide adds that saturate in two and in three banks of slice 3 at once:
      // the sweep flushes one row of every bank together, so each entry below
      // adds its narrow word to a nearly full wide word in the same cycle as
      // its row neighbours. The epoch has had no events yet.
      read_status(3, 5, count);
      begin
        int          rows[5] = '{100, 100, 101, 101, 101};
        int          banks[5] = '{0, 1, 0, 1, 2};
        counts_t     flushed;
        logic [63:0] after;
        flushed = zero_counts();
        flushed.ing_packets = 4;
        flushed.ing_bytes   = 400;
        foreach (rows[i]) begin
          int flow = BANKS * rows[i] + banks[i];
          raw_write(TARGET_FLOW, 3, 0, flow, {192'd0, encode_narrow(flushed, parity())});
          model.plant(LVL_FLOW, 3, flow, flushed, 1);
          raw_write(TARGET_FLOW_WIDE, 3, parity(), flow, {128'd0, count_block(near_full)});
          model.plant(LVL_FLOW, 3, flow, near_full, 0);
          model.expect_saturation(LVL_FLOW, 3, flow);
        end
        advance_expect_done();
        wait_snapshot();
        read_status(3, 5, after);
        expect_equal(after, count + 5, "wide saturations of slice 3 after five saturating flushes");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Known counts in every bank, and port classes at their thresholds
    // ---------------------------------------------------------------------------
    // Every status word of every slice reads zero after the core reset
    task automatic check_status_cleared();
      logic [63:0] value;
      for (int s = 0; s < 4; s++)
        for (int i = 0; i <= 5; i++) begin
          read_status(s, i, value);
          if (value != 0)
            fail($sformatf("status word %0d of slice %0d is %016h after the core reset", i, s, value));
        end
    endtask

    // CLEAR of a narrow entry whose value the model knows
    task automatic clear_known(int target, int slice, int index);
      counts_t want;
      counts_t got;
      if (!model.narrow_expected(slice, target_level(target), index, want))
        fail($sformatf("the model has no exact value for narrow target %0d slice %0d index %0d", target, slice, index));
      clear_counter(target, slice, index, 0, got);
      if (!same_counts(got, want))
        fail($sformatf("CLEAR of narrow target %0d slice %0d index %0d returned %s, expected %s",
                       target, slice, index, counts_text(got), counts_text(want)));
    endtask

    // Each port class of each slice takes exactly its threshold of ingress
    // packets and then of egress packets, which must stay in the entry. The
    // same events leave a distinct count in the first rows of every bank of
    // the other levels, which are cleared. Ingress and egress run apart, so
    // the model is exact.
    task automatic fill_every_bank();
      int targets[3] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT};

      for (int egress = 0; egress < 2; egress++) begin
        for (int s = 0; s < 4; s++) begin
          int k = 0;
          for (int p = 0; p < PC_ENTRIES; p++)
            for (int n = 0; n < threshold(p); n++) begin
              add_script(2*s + egress, 0, make_event(k % 256, k % 256, k % 128, p,
                                                     egress ? 50 + 3 * k : 100 + k, 1));
              k++;
            end
          stream_mode[2*s + egress] = SCRIPT;
        end
        drain_streams();
        wait_cycles(20);
      end

      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 3; l++)
          for (int bank = 0; bank < BANKS; bank++)
            clear_known(targets[l], s, BANKS + bank);
        for (int p = 0; p < PC_ENTRIES; p++)
          check_narrow(TARGET_PC, s, p, 1, 1);
      end

      // One more packet on each port class passes its threshold
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < PC_ENTRIES; p++)
          add_script(2*s, 0, make_event(200 + p, 200 + p, 100 + p, p, 7, 1));
        stream_mode[2*s] = SCRIPT;
      end
      drain_streams();
      wait_cycles(20);
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < PC_ENTRIES; p++)
          check_narrow(TARGET_PC, s, p, 1, 1);
    endtask

    // ---------------------------------------------------------------------------
    // ring: registers, reads, clears, planted errors, refusals and BUSY
    // ---------------------------------------------------------------------------
    task automatic run_ring();
      logic [31:0]  word;
      logic [255:0] data;
      logic [15:0]  status;
      logic [63:0]  value;
      counts_t      amount;
      counts_t      cleared;
      logic [63:0]  planted;
      logic [63:0]  bad_event;
      logic [63:0]  bad_word;
      logic [255:0] kept;
      int           probe;
      int           tag;
      traffic_t     low_half;
      start_up();

      // Registers
      reg_read(REG_ID, word);
      expect_equal(word, BLOCK_ID, "ID");
      reg_read(REG_EPOCH, word);
      expect_equal(word, 0, "EPOCH after reset");
      check_status_bits(32'hf, 32'h1, "after initialization");
      for (int w = 0; w < 8; w++)
        kept[32*w +: 32] = 32'h1111_1111 * (w + 1);
      fill_data_words(0, 7, kept);
      expect_data_words(0, 7, kept, "as written");
      reg_read(16'h0050, word, RING_REFUSED);
      reg_write(REG_ID, 32'h1, RING_REFUSED);
      reg_read(REG_COMMAND, word, RING_REFUSED);
      reg_write(16'h0018, 32'h1, RING_REFUSED);

      // Foreign frames pass unchanged
      ring.send_foreign({2'd1, 6'h05, 1'b0, 7'd3, 16'h0001}, 32'hdead_beef);
      ring.send_foreign({2'd2, 6'h11, 1'b1, 7'd9, 16'h0000}, 32'h0);
      ring.send_foreign({2'd3, 6'h2a, 1'b0, 7'd1, 16'h1234}, 32'h5555_aaaa);

      // Bad commands, refused in the top and in the slices, change no DATA
      // word. Neither do the refused register accesses above.
      probe = 0;
      expect_refused(0, 0, 0, 0, kept, probe);
      expect_refused(9, 0, 0, 0, kept, probe);
      expect_refused(OP_READ, 9, 0, 0, kept, probe);
      expect_refused(OP_READ, TARGET_TOP_PC, 0, 32, kept, probe);
      expect_refused(OP_READ, TARGET_TOP_TENANT, 0, 256, kept, probe);
      expect_refused(OP_READ, TARGET_TENANT, 0, 256, kept, probe);
      expect_refused(OP_READ, TARGET_TENANT, 1, 511, kept, probe);
      expect_refused(OP_READ, TARGET_PC, 2, 8, kept, probe);
      expect_refused(OP_CLEAR, TARGET_PC, 3, 8, kept, probe);
      expect_refused(OP_CLEAR, TARGET_PC, 0, 511, kept, probe);
      expect_refused(OP_READ_STATUS, 0, 1, 6, kept, probe);
      expect_refused(OP_READ_STATUS, 0, 2, 511, kept, probe);
      expect_refused(OP_RAW_WRITE, TARGET_TENANT, 3, 300, kept, probe);
      expect_data_words(0, 7, kept, "after the refused commands");

      // A READ_STATUS carried out writes zero above its word
      read_status(1, 0, value);
      expect_data_words(2, 7, '0, "after a READ_STATUS");

      check_status_cleared();
      fill_every_bank();

      // A planted word. DATA2-DATA7 hold a pattern, which the RAW_WRITE keeps
      // and the READ below writes zero.
      amount = zero_counts();
      amount.ing_packets = 3;
      amount.egr_bytes   = 777;
      planted = encode_narrow(amount, parity());
      kept = data_pattern(32'h5a5a_0000);
      kept[63:0] = planted;
      fill_data_words(0, 7, kept);
      command(OP_RAW_WRITE, TARGET_FLOW, 0, 0, 260, status);
      expect_equal(status, RING_DONE, "status of the RAW_WRITE of flow group 260");
      expect_data_words(0, 7, kept, "after a RAW_WRITE");
      model.plant(LVL_FLOW, 0, 260, amount, 1);

      // Requests right behind a pending READ. The frames that follow it are all
      // requests, so its answer cannot be placed before they pass, and each
      // must be answered BUSY in its own slot without touching the READ.
      tag = ring.send_request(1, REG_COMMAND, command_word(OP_READ, TARGET_FLOW, 0, 0, 260));
      begin
        int          behind[4];
        logic [15:0] behind_status;
        logic [31:0] behind_data;
        behind[0] = ring.send_request(1, REG_DATA, 32'hdead_beef);
        behind[1] = ring.send_request(1, REG_COMMAND, command_word(OP_RAW_WRITE, TARGET_FLOW, 0, 0, 261));
        behind[2] = ring.send_request(1, REG_COMMAND, command_word(OP_ADVANCE, 0, 0, 0, 0));
        behind[3] = ring.send_request(0, REG_ID, 0);
        foreach (behind[i]) begin
          ring.wait_answer(behind[i], 400, behind_status, behind_data);
          if (behind_status != RING_BUSY || !ring.answer_in_place[behind[i]])
            fail($sformatf("request %0d behind a pending READ answered %s, expected BUSY in its own slot",
                           i, status_text(behind_status)));
        end
      end
      ring.wait_answer(tag, 2000, status, word);
      expect_equal(status, RING_DONE, "status of the pending READ");
      read_data(8, data);
      if (data !== {192'd0, planted})
        fail($sformatf("DATA after a READ with requests behind it is %h, expected %016h", data, planted));
      check_narrow(TARGET_FLOW, 0, 261, 1);
      reg_read(REG_EPOCH, word);
      expect_equal(word, 0, "EPOCH after an ADVANCE answered BUSY");

      // Traffic on the lower half of every level, so the upper half stays clean
      low_half = full_traffic();
      low_half.span = '{256, 256, 128, 6};
      low_half.offer_percent = 70;
      set_all_streams(RANDOM, low_half);
      wait_cycles(1500);

      // Bursts that overflow some entries of every level, so that part of their
      // count sits in a wide tier and the rest in a slice
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 150; i++) begin
          add_script(2*s, 0, make_event(40 + i % 2, 20 + i % 2, 30 + i % 2, 3, 1000 + i, 1));
          add_script(2*s+1, 0, make_event(40 + i % 2, 20 + i % 2, 30 + i % 2, 3, 2000 + i, 1));
        end
      for (int st = 0; st < 8; st++)
        stream_mode[st] = SCRIPT;
      drain_streams();
      set_all_streams(RANDOM, low_half);

      // Clears at every level in mid-traffic, of both parts of those entries
      for (int round = 0; round < 2; round++) begin
        counts_t narrow_part = zero_counts();
        for (int s = 0; s < 4; s++) begin
          clear_counter(TARGET_FLOW, s, 10 + round + 4 * s, 1, cleared);
          clear_counter(TARGET_VF, s, 20 + round, 1, cleared);
          narrow_part = add_counts(narrow_part, cleared);
          clear_counter(TARGET_TENANT, s, 30 + round, 1, cleared);
          narrow_part = add_counts(narrow_part, cleared);
          clear_counter(TARGET_PC, s, round + 2 * s % 6, 1, cleared);
        end
        if (is_zero(narrow_part))
          fail($sformatf("CLEAR found nothing in the slices' VF %0d and tenant %0d", 20 + round, 30 + round));
        if (round == 0)
          fill_data_words(4, 7, data_pattern(32'h7c7c_0000));
        clear_counter(TARGET_FLOW_WIDE, round, 40 + round, 1, cleared);
        if (round == 0)
          expect_data_words(4, 7, '0, "after a CLEAR of the slice wide tier");
        if (is_zero(cleared))
          fail($sformatf("CLEAR found nothing in the wide flow group %0d of slice %0d", 40 + round, round));
        clear_counter(TARGET_TOP_VF, 0, 20 + round, 1, cleared);
        if (is_zero(cleared))
          fail($sformatf("CLEAR found nothing in the top VF %0d", 20 + round));
        clear_counter(TARGET_TOP_TENANT, 0, 30 + round, 1, cleared);
        if (is_zero(cleared))
          fail($sformatf("CLEAR found nothing in the top tenant %0d", 30 + round));
        clear_counter(TARGET_TOP_PC, 0, 8 * round + 3, 1, cleared);
        if (is_zero(cleared))
          fail($sformatf("CLEAR found nothing in the top port class %0d", 8 * round + 3));
        wait_cycles(500);
      end
      for (int s = 0; s < 4; s++) begin
        check_narrow(TARGET_FLOW, s, 100 + s);
        check_narrow(TARGET_PC, s, 5);
      end

      // Refused events
      bad_event = make_event(1, 2, 3, 4, 5, 1) | (64'd1 << 50);
      add_script(3, 5, bad_event);
      add_script(3, 5, make_event(1, 2, 3, 4, 5, 1) | (64'd1 << 63));
      add_script(2, 5, make_event(7, 8, 9, 1, 10, 1) | (64'd1 << 44));
      stream_mode[2] = SCRIPT;
      stream_mode[3] = SCRIPT;
      wait (script[2].size() == 0 && script[3].size() == 0 && !offered[2] && !offered[3]);
      set_all_streams(RANDOM, low_half);
      wait_cycles(200);
      read_status(1, 2, value);
      expect_equal(value, model.refused_events[1], "refused events of slice 1");
      read_status(1, 4, value);
      if (value != model.last_refused[1])
        fail($sformatf("last refused event of slice 1 is %016h, expected %016h", value, model.last_refused[1]));

      // Planted words in the clean upper half, the same amount at every level
      amount.ing_packets = 5;
      amount.ing_bytes   = 4321;
      amount.egr_packets = 3;
      amount.egr_bytes   = 765;
      planted = encode_narrow(amount, parity());
      raw_write(TARGET_FLOW, 2, 0, 300, {192'd0, planted ^ (64'd1 << 7)});
      model.plant(LVL_FLOW, 2, 300, amount, 1);
      raw_write(TARGET_VF, 2, 0, 301, {192'd0, planted});
      model.plant(LVL_VF, 2, 301, amount, 1);
      raw_write(TARGET_TENANT, 2, 0, 200, {192'd0, planted ^ (64'd1 << 60)});
      model.plant(LVL_TENANT, 2, 200, amount, 1);
      raw_write(TARGET_PC, 2, 0, 7, {192'd0, planted});
      model.plant(LVL_PC, 2, 7, amount, 1);
      check_narrow(TARGET_FLOW, 2, 300, 1);
      check_narrow(TARGET_VF, 2, 301, 1);
      check_narrow(TARGET_TENANT, 2, 200, 1);
      check_narrow(TARGET_PC, 2, 7, 1);
      read_status(2, 0, value);
      expect_equal(value, 2, "single-bit errors of slice 2");

      // A single-bit error corrected in every bank of every level of slice 0
      begin
        int targets[3] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT};
        int first[3]   = '{320, 320, 160};
        for (int l = 0; l < 3; l++)
          for (int bank = 0; bank < BANKS; bank++) begin
            int index = first[l] + bank;
            raw_write(targets[l], 0, 0, index, {192'd0, planted ^ (64'd1 << (3 + 5 * (4 * l + bank)))});
            model.plant(target_level(targets[l]), 0, index, amount, 1);
            check_narrow(targets[l], 0, index, 1, 1);
          end
        read_status(0, 0, value);
        expect_equal(value, 12, "single-bit errors of slice 0");
      end

      // A double-bit error found by a READ, then by an update. The READ
      // returns the raw word and writes zero above it.
      bad_word = planted ^ (64'd3 << 20);
      fill_data_words(2, 7, data_pattern(32'h6b6b_0000));
      raw_write(TARGET_VF, 3, 0, 400, {192'd0, bad_word});
      command(OP_READ, TARGET_VF, 3, 0, 400, status);
      expect_equal(status, RING_ERROR, "status of a READ of a double-bit error");
      expect_data_words(0, 7, {192'd0, bad_word}, "after a READ of a double-bit error");
      check_narrow(TARGET_VF, 3, 400, 1);
      read_status(3, 1, value);
      expect_equal(value, 1, "double-bit errors of slice 3");
      read_status(3, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b1, 9'd400, 2'(LVL_VF)}, "error log of slice 3");
      raw_write(TARGET_TENANT, 3, 0, 250, {192'd0, planted ^ (64'd5 << 40)});
      add_script(6, 0, make_event(400, 400, 250, 7, 1234, 1));
      stream_mode[6] = SCRIPT;
      wait (script[6].size() == 0 && !offered[6]);
      set_all_streams(RANDOM, low_half);
      wait_cycles(100);
      check_narrow(TARGET_TENANT, 3, 250, 1);
      read_status(3, 1, value);
      expect_equal(value, 2, "double-bit errors of slice 3 after an update met one");
      read_status(3, 3, value);
      expect_equal(value[12:0], {1'b1, 1'b1, 9'd250, 2'(LVL_TENANT)}, "error log of slice 3 after the update");

      // A double-bit error read back from every VF bank of every slice
      for (int s = 0; s < 4; s++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          raw_write(TARGET_VF, s, 0, 404 + bank, {192'd0, planted ^ (64'd9 << 30)});
          command(OP_READ, TARGET_VF, s, 0, 404 + bank, status);
          if (status != RING_ERROR)
            fail($sformatf("READ of a double-bit error in VF %0d of slice %0d answered %s",
                           404 + bank, s, status_text(status)));
        end
        read_status(s, 3, value);
        expect_equal(value[12:0], {1'b1, 1'b1, 9'd407, 2'(LVL_VF)}, $sformatf("error log of slice %0d", s));
      end

      // The epoch closes with every clear in its cleared totals
      advance_expect_done();
      wait_cycles(400);
      stop_streams();
      wait_snapshot();
    endtask

    // ---------------------------------------------------------------------------
    // resets: each reset alone in mid-traffic, both together, minimum length
    // ---------------------------------------------------------------------------
    task automatic check_first_access();
      logic [31:0] word;
      reg_read(REG_ID, word);
      expect_equal(word, BLOCK_ID, "ID in the first access after a reset");
    endtask

    // A request whose frame reaches the node while the core reset may still be
    // seen there gets the ID or ERROR. The next one, sent while the memories
    // are still being cleared, must wait for the core and get its data.
    task automatic check_access_at_core_release(string what);
      logic [255:0] data;
      logic [15:0]  status;
      logic [31:0]  word;
      ring.access(0, REG_ID, 0, status, word);
      if (!(status == RING_ERROR || (status == RING_DONE && word == BLOCK_ID)))
        fail($sformatf("ID read at the release of %s answered %s with %08h", what, status_text(status), word));
      counter_op(OP_READ, TARGET_TOP_TENANT, 0, 0, 77, data, status);
      expect_equal(status, RING_DONE, $sformatf("status of a READ during the initialization after %s", what));
      if (data != 0)
        fail($sformatf("READ during the initialization after %s gave %h, not a cleared entry", what, data));
    endtask

    // STATUS read until initialization done is 1. A read that reaches the
    // node while it still sees the core reset is answered ERROR and repeated.
    task automatic wait_status_init(int max_reads = 20);
      logic [15:0] status;
      logic [31:0] word;
      int          reads = 0;
      do begin
        ring.access(0, REG_STATUS, 0, status, word);
        reads++;
        if (status != RING_DONE && status != RING_ERROR)
          fail($sformatf("STATUS read after the core reset answered %s", status_text(status)));
      end while (!(status == RING_DONE && word[0] === 1'b1) && reads < max_reads);
      if (!(status == RING_DONE && word[0] === 1'b1))
        fail($sformatf("STATUS[0] is not 1 after %0d reads following the core reset", reads));
    endtask

    // HELD_RING_CYCLES is several times the time from the node to the answer
    // (52 core cycles, about 9 ring cycles, for an ADVANCE in the crossing
    // run). Frames for another node fill every slot meanwhile, so no EMPTY
    // frame can carry the answer, and the last of them passes a few ring
    // cycles after the core reset ends.
    localparam logic [5:0] OTHER_NODE       = 6'h05;
    localparam int         HELD_RING_CYCLES = 64;

    function automatic void send_foreign_frames(int frames);
      for (int f = 0; f < frames; f++)
        ring.send_foreign({RING_REQUEST, OTHER_NODE, 1'b0, 7'(f), 16'h0001}, 32'h0f0f_0000 + 32'(f));
    endfunction

    task automatic answer_held_over_core_reset(bit write, logic [15:0] address, logic [31:0] data, string what);
      logic [15:0] status;
      logic [31:0] word;
      int          tag;
      if (address == REG_COMMAND && data[3:0] == 4'(OP_ADVANCE))
        model.begin_advance();
      tag = ring.send_request(write, address, data);
      send_foreign_frames(4);
      for (int n = 0; n < HELD_RING_CYCLES; n++) begin
        @(posedge ring_clk);
        if (ring.send_queue.size() < 4)
          send_foreign_frames(2);
      end
      if (!ring.consumed[tag])
        fail($sformatf("%s was not taken by the node within %0d ring cycles", what, HELD_RING_CYCLES));
      pulse_core_reset(reset_ns);
      ring.wait_answer(tag, 400, status, word);
      if (status != RING_ERROR)
        fail($sformatf("%s held in the node over a core reset answered %s, expected ERROR", what, status_text(status)));
      if (write && status == RING_ERROR && word != 0)
        fail($sformatf("%s answered ERROR with payload %08h", what, word));
      wait_init();
      reg_read(REG_EPOCH, word);
      expect_equal(word, 0, $sformatf("EPOCH after %s held over a core reset", what));
    endtask

    task automatic run_resets();
      logic [31:0] word;
      logic [15:0] status;
      int          tag;
      int          span;
      start_up();

      // DATA reads zero after the reset from power-up, and again after a core
      // reset that follows a write of every word
      expect_data_words(0, 7, '0, "after the reset from power-up");
      fill_data_words(0, 7, data_pattern(32'ha5a5_0000));
      pulse_core_reset(reset_ns);
      wait_status_init();
      expect_data_words(0, 7, '0, "after a core reset");

      // Answers held in the node over a core reset
      answer_held_over_core_reset(1, REG_EPOCH, 32'h1234_0000, "EPOCH write");
      answer_held_over_core_reset(1, REG_COMMAND, command_word(OP_ADVANCE, 0, 0, 0, 0), "ADVANCE");
      answer_held_over_core_reset(0, REG_ID, 0, "ID read");

      // The ring master sends its first word so that the node samples it at the
      // first edge after the node's reset synchronizer has released it.
      ring.resume_edges = 1;

      // Core reset alone in mid-traffic, an event offered at the release and a
      // ring request sent at once
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(700);
      #(0.21);
      core_reset_begin();
      #(reset_ns);
      core_reset_end();
      check_access_at_core_release("the core reset");
      wait_init();
      wait_cycles(300);
      reg_read(REG_EPOCH, word);
      expect_equal(word, 0, "EPOCH after the core reset");
      advance_expect_done();
      wait_cycles(100);
      stop_streams();
      wait_snapshot();

      // Ring reset alone in mid-traffic, with a request in the first frame
      // after it; counters and epoch keep their values
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(400);
      tag = ring.send_request(0, REG_STATUS, 0);
      #(1.3);
      pulse_ring_reset(reset_ns);
      check_first_access();
      reg_read(REG_EPOCH, word);
      expect_equal(word, epoch_number, "EPOCH after the ring reset");
      wait_cycles(300);
      advance_expect_done();
      wait_cycles(100);
      stop_streams();
      wait_snapshot();

      // Both together
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(500);
      pulse_both_resets(reset_ns);
      check_access_at_core_release("both resets");
      wait_init();
      reg_read(REG_EPOCH, word);
      expect_equal(word, 0, "EPOCH after both resets");
      wait_cycles(300);
      advance_expect_done();
      wait_cycles(100);
      stop_streams();
      wait_snapshot();

      // Core reset while a snapshot record waits on the stream: snap_tvalid
      // must fall with the reset, and the cut snapshot is never finished
      begin
        int valid_before = resets_with_valid;
        int waited       = 0;
        set_all_streams(RANDOM, full_traffic());
        wait_cycles(300);
        set_stream_ready(READY_LOW);
        advance_expect_done();
        stop_streams();
        while (snap_tvalid !== 1'b1 && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(5);
        pulse_core_reset(reset_ns);
        set_stream_ready(READY_ALWAYS);
        if (resets_with_valid == valid_before)
          fail("snap_tvalid was not high when the core reset was asserted during a snapshot");
        wait_init();
        wait_cycles(300);
        if (sink.records.size() != 0)
          fail($sformatf("%0d snapshot records came after a core reset cut the snapshot", sink.records.size()));
        reg_read(REG_EPOCH, word);
        expect_equal(word, 0, "EPOCH after a core reset during a snapshot");
        check_status_bits(32'h3, 32'h1, "no snapshot after a core reset cut one");
      end

      // Ring reset while a slice read is outstanding, at every other core cycle
      // of the read: a later read must get its own value
      begin
        counts_t a_value;
        counts_t b_value;
        logic [255:0] data;
        longint consumed_cycle;
        a_value = zero_counts();
        a_value.ing_packets = 9;
        b_value = zero_counts();
        b_value.egr_packets = 4;
        b_value.egr_bytes   = 99;
        raw_write(TARGET_VF, 1, 0, 450, {192'd0, encode_narrow(a_value, parity())});
        raw_write(TARGET_VF, 1, 0, 451, {192'd0, encode_narrow(b_value, parity())});
        tag = ring.send_request(1, REG_COMMAND, command_word(OP_READ, TARGET_VF, 1, 0, 450));
        wait (ring.consumed[tag] || ring.answered[tag]);
        consumed_cycle = cycle;
        ring.wait_answer(tag, 2000, status, word);
        span = int'(cycle - consumed_cycle) + 6;
        for (int delay = 0; delay < span; delay += 2) begin
          tag = ring.send_request(1, REG_COMMAND, command_word(OP_READ, TARGET_VF, 1, 0, 450));
          wait (ring.consumed[tag] || ring.answered[tag]);
          repeat (delay) @(posedge clk);
          pulse_ring_reset(reset_ns);
          counter_op(OP_READ, TARGET_VF, 1, 0, 451, data, status);
          expect_equal(status, RING_DONE, "status of the read after the ring reset");
          if (data[63:0] != encode_narrow(b_value, parity()))
            fail($sformatf("read after a ring reset returned %016h, expected %016h (delay %0d)",
                           data[63:0], encode_narrow(b_value, parity()), delay));
        end
        // Both planted words are dropped by a core reset at the end
      end
      pulse_core_reset(reset_ns);
      wait_init();

      // Ring reset while a slice clear waits behind an epoch's flushes
      // Just after the advance of a full epoch, the banks' spill FIFOs and the
      // up links are full, and a CLEAR can outlast a ring reset of minimum
      // length and the node's settling. The access after the reset must still
      // get its own answer. About one round in four reaches that point, so
      // sixteen rounds are run, and all but the last end with a core reset
      // instead of the snapshot to save time. The cleared entries see no
      // events, so the clears move nothing.
      begin
        int       quiet_vf     = 20;
        int       quiet_tenant = 8;
        traffic_t busy         = full_traffic();
        busy.avoid = '{-1, quiet_vf, quiet_tenant, -1};
        for (int round = 0; round < 16; round++) begin
          int target = round % 2 ? TARGET_TENANT : TARGET_VF;
          int index  = round % 2 ? quiet_tenant : quiet_vf;
          set_all_streams(RANDOM, busy);
          wait_cycles(1500);
          advance_expect_done();
          tag = ring.send_request(1, REG_COMMAND, command_word(OP_CLEAR, target, 1, 0, index));
          wait (ring.consumed[tag] || ring.answered[tag]);
          repeat (1 + round % 2) @(posedge clk);
          pulse_ring_reset(reset_ns);
          check_first_access();
          stop_streams();
          if (round == 15) begin
            wait_snapshot();
          end else begin
            pulse_core_reset(reset_ns);
            wait_init();
          end
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // crossing: core reset in each cycle of a ring access and its response
    // ---------------------------------------------------------------------------
    task automatic run_crossing();
      logic [31:0] word;
      logic [15:0] status;
      longint      consumed_cycle;
      int          span;
      int          tag;
      start_up();

      // Length of one ADVANCE from its consumption to its answer
      tag = ring.send_request(1, REG_COMMAND, command_word(OP_ADVANCE, 0, 0, 0, 0));
      model.begin_advance();
      wait (ring.consumed[tag] || ring.answered[tag]);
      consumed_cycle = cycle;
      ring.wait_answer(tag, 2000, status, word);
      span = int'(cycle - consumed_cycle) + 12;
      expect_equal(status, RING_DONE, "status of the timing ADVANCE");
      epoch_number++;
      model.end_advance(1, epoch_number);
      snapshot_open = 1;
      wait_snapshot();
      $display("an ADVANCE takes %0d core cycles from the node to its answer", span - 12);

      // A core reset at each cycle offset from the request's consumption
      for (int offset = 0; offset < span; offset++) begin
        tag = ring.send_request(1, REG_COMMAND, command_word(OP_ADVANCE, 0, 0, 0, 0));
        model.begin_advance();
        wait (ring.consumed[tag] || ring.answered[tag]);
        repeat (offset) @(posedge clk);
        #(0.1);
        pulse_core_reset(reset_ns);
        ring.wait_answer(tag, 2000, status, word);
        if (status != RING_DONE && status != RING_ERROR)
          fail($sformatf("ADVANCE cut by a core reset %0d cycles in answered %s", offset, status_text(status)));
        wait_init();
        reg_read(REG_EPOCH, word);
        expect_equal(word, 0, $sformatf("EPOCH after a core reset %0d cycles into an ADVANCE", offset));
        wait_cycles(40);
        if (sink.records.size() != 0 || snap_tvalid)
          fail($sformatf("a snapshot started after a core reset %0d cycles into an ADVANCE", offset));
      end

      // Reads: the answer is the ID or an ERROR, never a reset value
      for (int offset = 0; offset < span; offset += 2) begin
        tag = ring.send_request(0, REG_ID, 0);
        wait (ring.consumed[tag] || ring.answered[tag]);
        repeat (offset) @(posedge clk);
        #(0.1);
        pulse_core_reset(reset_ns);
        ring.wait_answer(tag, 2000, status, word);
        if (!(status == RING_ERROR || (status == RING_DONE && word == BLOCK_ID)))
          fail($sformatf("ID read cut by a core reset %0d cycles in answered %s with %08h", offset, status_text(status), word));
        wait_init();
        check_first_access();
      end

      // The block still counts correctly
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(300);
      advance_expect_done();
      stop_streams();
      wait_snapshot();
    endtask

    // ---------------------------------------------------------------------------
    // stall: every stream offered through the whole epoch change
    // ---------------------------------------------------------------------------
    // Old counts in every flow group, VF and port class of every slice, and in
    // every tenant, or in the even ones only
    task automatic fill_every_entry(int tenant_step = 1);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < FLOW_ENTRIES / 2; k++) begin
          int tenant = (tenant_step * k) % TENANT_ENTRIES;
          add_script(2*s, 0, make_event(2*k, 2*k, tenant, k % PC_ENTRIES, 1 + random_below(16383), 1));
          add_script(2*s+1, 0, make_event(2*k + 1, 2*k + 1, (tenant + 128) % TENANT_ENTRIES, (k + 3) % PC_ENTRIES,
                                          1 + random_below(16383), 1));
        end
        stream_mode[2*s]   = SCRIPT;
        stream_mode[2*s+1] = SCRIPT;
      end
      drain_streams();
    endtask

    // Counter reads on the ring until the trailer has been taken
    int change_reads;
    bit reader_done;

    task automatic read_through_change(int targets[$]);
      logic [255:0] data;
      logic [15:0]  status;
      while (snapshot_open) begin
        int target  = targets[random_below(targets.size())];
        int entries = target == TARGET_TOP_PC ? SLICES * PC_ENTRIES : level_entries(target_level(target));
        counter_op(OP_READ, target, random_below(4), random_below(2), random_below(entries), data, status);
        if (status != RING_DONE)
          fail($sformatf("READ of target %0d in the epoch change answered %s", target, status_text(status)));
        change_reads++;
      end
      reader_done = 1;
    endtask

    // Entries lo + 32 k, which have the lowest packet thresholds and, for an
    // even lo, all sit in one bank of each top tier
    function automatic traffic_t low_thresholds(int lo[4]);
      traffic_t t = full_traffic();
      t.lo   = lo;
      t.step = '{32, 32, 32, 1};
      t.span = '{FLOW_ENTRIES / 32, VF_ENTRIES / 32, TENANT_ENTRIES / 32, 1};
      t.packet_percent = 100;
      return t;
    endfunction

    // Every entry of one narrow bank at each level
    function automatic traffic_t one_bank(int bank);
      traffic_t t = full_traffic();
      t.lo   = '{bank, bank, bank, 0};
      t.step = '{BANKS, BANKS, BANKS, 1};
      t.span = '{FLOW_ROWS, VF_ROWS, TENANT_ROWS, PC_ENTRIES};
      return t;
    endfunction

    // One advance from a fresh core reset, streams offered until the trailer
    // A tenant step of zero leaves the old counts to the lead traffic alone.
    task automatic stall_variant(string name, int tenant_step, int lead_cycles, traffic_t lead,
                                 traffic_t ingress, traffic_t egress, int targets[$]);
      int  worst = 0;
      int  closed;
      real lowest;
      pulse_core_reset(reset_ns);
      wait_init();

      // Old epoch
      if (tenant_step != 0)
        fill_every_entry(tenant_step);
      for (int s = 0; s < 4; s++) begin
        stream_mode[2*s]   = RANDOM;
        stream_mode[2*s+1] = RANDOM;
        traffic[2*s]       = lead;
        traffic[2*s+1]     = lead;
      end
      wait_cycles(lead_cycles);

      // The change traffic alone, measured before the advance
      for (int s = 0; s < 4; s++) begin
        traffic[2*s]   = ingress;
        traffic[2*s+1] = egress;
      end
      measure_rate(200, lowest);
      $display("variant %s: %0.2f events per cycle on the slowest slice before the advance", name, lowest);

      // Epoch change with the ring busy
      closed       = windows_closed;
      change_reads = 0;
      reader_done  = 0;
      advance_expect_done();
      fork
        read_through_change(targets);
      join_none
      wait_snapshot();
      stop_streams();
      wait (reader_done);
      if (windows_closed != closed + 1)
        fail($sformatf("variant %s closed %0d stall windows, expected one", name, windows_closed - closed));

      for (int st = 1; st < 8; st++)
        if (window_stalls[st] > window_stalls[worst])
          worst = st;
      $display("variant %s: %0d cycles in the window, %0d ring reads, most stalls on %s",
               name, window_length, change_reads, stream_text(worst));
      $display("FIGURE stall_%s %0d", name, window_stalls[worst]);
    endtask

    task automatic run_stall();
      int       slice_targets[$] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
      int       every_target[$]  = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC, TARGET_FLOW_WIDE,
                                     TARGET_TOP_VF, TARGET_TOP_TENANT, TARGET_TOP_PC};
      int       top_targets[$]   = '{TARGET_TOP_VF, TARGET_TOP_TENANT, TARGET_TOP_PC};
      traffic_t full   = full_traffic();
      traffic_t recipe = full_traffic();
      traffic_t ingress_low;
      traffic_t egress_low;
      recipe.span[LVL_VF] = 128;

      // Ingress on narrow bank 0 and egress on narrow bank 2 of VF and tenant,
      // so the two never collide, while both land in top tenant bank 0
      ingress_low = low_thresholds('{0, 0, 0, 0});
      egress_low  = low_thresholds('{1, 2, 2, 1});

      window_check = 1;
      start_up();
      stall_variant("recipe", 0, 1500, recipe, recipe, recipe, slice_targets);
      stall_variant("every_entry", 1, 300, full, full, full, every_target);
      stall_variant("every_entry_top_reads", 1, 300, full, full, full, top_targets);
      stall_variant("even_tenants", 2, 300, full, full, full, every_target);
      stall_variant("low_threshold", 1, 300, full, ingress_low, egress_low, every_target);
      stall_variant("recipe_low_threshold", 0, 1500, recipe, ingress_low, egress_low, top_targets);
      stall_variant("bank_per_stream", 1, 300, full, one_bank(0), one_bank(1), every_target);

      $display("most stalls per stream over the variants: %0d %0d %0d %0d %0d %0d %0d %0d",
               window_worst[0], window_worst[1], window_worst[2], window_worst[3],
               window_worst[4], window_worst[5], window_worst[6], window_worst[7]);
    endtask

    // ---------------------------------------------------------------------------
    // stall_every_entry: the every-entry variant of stall alone
    // ---------------------------------------------------------------------------
    // The sign-off lists take this variant alone, because the seven of stall
    // take about 75,000 cycles. It keeps old counts in every entry and the
    // failure above the bound. Left out, and run only by make bench: old
    // counts from VFs 0 to 127 or in the even tenants alone, reads of the
    // top's tiers alone, new traffic on the lowest thresholds, and a bank per
    // stream.
    task automatic run_stall_every_entry();
      int every_target[$] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC, TARGET_FLOW_WIDE,
                              TARGET_TOP_VF, TARGET_TOP_TENANT, TARGET_TOP_PC};
      traffic_t full = full_traffic();

      window_check = 1;
      start_up();
      stall_variant("every_entry", 1, 300, full, full, full, every_target);
    endtask

    // ---------------------------------------------------------------------------
    // stall_collide: both streams on different entries of one bank
    // ---------------------------------------------------------------------------
    // Interface, section 10, serves the second of two such events a cycle
    // later, so a slice takes one event a cycle here outside the change too.
    // The window still counts those cycles as stalls.
    task automatic run_stall_collide();
      traffic_t ingress = one_bank(0);
      traffic_t egress;
      int       slice_targets[$] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
      ingress.step = '{2 * BANKS, 2 * BANKS, 2 * BANKS, 1};
      ingress.span = '{FLOW_ROWS / 2, VF_ROWS / 2, TENANT_ROWS / 2, PC_ENTRIES};
      egress       = ingress;
      egress.lo    = '{BANKS, BANKS, BANKS, 0};

      window_check = 1;
      start_up();
      stall_variant("collide", 1, 300, full_traffic(), ingress, egress, slice_targets);
    endtask

    // ---------------------------------------------------------------------------
    // stall_net: stall_collide's traffic, judged net of its collisions
    // ---------------------------------------------------------------------------
    // The cycles that collisions cost are counted at the ports. The same
    // traffic first runs for a baseline window with no advance, where every
    // stall is a collision's. Each stream's baseline stalls, scaled to the
    // length of the advance window, are taken off its stalls in that window,
    // and the bound applies to what is left.
    localparam int BASELINE_CYCLES = 8192;

    function automatic traffic_t colliding(int first);
      traffic_t t = one_bank(0);
      t.lo   = '{first, first, first, 0};
      t.step = '{2 * BANKS, 2 * BANKS, 2 * BANKS, 1};
      t.span = '{FLOW_ROWS / 2, VF_ROWS / 2, TENANT_ROWS / 2, PC_ENTRIES};
      return t;
    endfunction

    // Counter reads on the ring until a given core cycle
    task automatic read_until(longint last_cycle, int targets[$]);
      logic [255:0] data;
      logic [15:0]  status;
      while (cycle < last_cycle) begin
        int target  = targets[random_below(targets.size())];
        int entries = level_entries(target_level(target));
        counter_op(OP_READ, target, random_below(4), random_below(2), random_below(entries), data, status);
        if (status != RING_DONE)
          fail($sformatf("READ of target %0d in the baseline window answered %s", target, status_text(status)));
      end
      reader_done = 1;
    endtask

    task automatic run_stall_net();
      int       slice_targets[$] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
      longint   baseline_start[8];
      longint   baseline[8];
      longint   collision[8];
      longint   net[8];
      int       worst = 0;
      int       closed;

      // Old counts everywhere, then the colliding traffic
      start_up();
      fill_every_entry(1);
      set_all_streams(RANDOM, full_traffic());
      wait_cycles(300);
      for (int s = 0; s < 4; s++) begin
        traffic[2*s]   = colliding(0);
        traffic[2*s+1] = colliding(BANKS);
      end
      wait_cycles(200);

      // Baseline window, with ring reads as in the change
      baseline_start = stall_edges;
      reader_done    = 0;
      fork
        read_until(cycle + BASELINE_CYCLES, slice_targets);
      join_none
      wait_cycles(BASELINE_CYCLES);
      for (int st = 0; st < 8; st++)
        baseline[st] = stall_edges[st] - baseline_start[st];
      wait (reader_done);
      $display("stall_net: baseline of %0d cycles, stalls %0d %0d %0d %0d %0d %0d %0d %0d", BASELINE_CYCLES,
               baseline[0], baseline[1], baseline[2], baseline[3], baseline[4], baseline[5], baseline[6], baseline[7]);

      // Advance window, judged net of the baseline
      window_check     = 0;
      collisions_apart = 1;
      closed       = windows_closed;
      change_reads = 0;
      reader_done  = 0;
      advance_expect_done();
      fork
        read_through_change(slice_targets);
      join_none
      wait_snapshot();
      stop_streams();
      wait (reader_done);
      if (windows_closed != closed + 1)
        fail($sformatf("stall_net closed %0d stall windows, expected one", windows_closed - closed));

      for (int st = 0; st < 8; st++) begin
        collision[st] = longint'(real'(baseline[st]) * real'(window_length) / real'(BASELINE_CYCLES));
        net[st]       = window_stalls[st] - collision[st];
        $display("stall_net: %s, %0d stalls in the window, %0d of them collisions, %0d net",
                 stream_text(st), window_stalls[st], collision[st], net[st]);
        if (net[st] > net[worst])
          worst = st;
      end
      $display("FIGURE stall_net_collide %0d", net[worst]);
      $display("FIGURE stall_net_collide_raw %0d", window_stalls[worst]);
      if (net[worst] > window_limit)
        fail($sformatf("%s had %0d stalled cycles net of collisions in the epoch change, above the limit of %0d",
                       stream_text(worst), net[worst], window_limit));
    endtask

    // ---------------------------------------------------------------------------
    // flow_epoch: old counts in every flow group and in one entry elsewhere
    // ---------------------------------------------------------------------------
    // The VF, tenant and port-class sweeps then end first, and the flow
    // sweeps, paced by the wide tier at one spill every second cycle, decide
    // when the wide drain starts. Their last flush spills are still on their
    // way then.
    task automatic run_flow_epoch();
      start_up();
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < FLOW_ENTRIES / 2; k++) begin
            add_script(2*s, 0, make_event(2*k, 5 * round, 7 * round, round, 1 + random_below(16383), 1));
            add_script(2*s+1, 0, make_event(2*k + 1, 5 * round, 7 * round, round, 1 + random_below(16383), 1));
          end
          stream_mode[2*s]   = SCRIPT;
          stream_mode[2*s+1] = SCRIPT;
        end
        drain_streams();
        wait_cycles(20 * round);
        advance_expect_done();
        wait_snapshot();
      end
    endtask

    // ---------------------------------------------------------------------------
    // late_flush: old-tagged words planted in swept flow groups during the drain
    // ---------------------------------------------------------------------------
    // Once swept, a row holds the new tag, and only a raw write can give it
    // the old one again. The next update flushes that word as an old spill,
    // which reaches the wide tier while the tier drains. The planted rows are
    // the last that the drain reads, so every flush must land in the closed
    // snapshot.
    localparam int LATE_PLANTS = 16;

    task automatic run_late_flush();
      start_up();
      for (int round = 0; round < 2; round++) begin
        counts_t     value = zero_counts();
        logic [15:0] status;
        int          waited = 0;

        // Old counts in every flow group
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < FLOW_ENTRIES / 2; k++) begin
            add_script(2*s, 0, make_event(2*k, 5 * round, 7 * round, round, 1 + random_below(16383), 1));
            add_script(2*s+1, 0, make_event(2*k + 1, 5 * round, 7 * round, round, 1 + random_below(16383), 1));
          end
          stream_mode[2*s]   = SCRIPT;
          stream_mode[2*s+1] = SCRIPT;
        end
        drain_streams();
        advance_expect_done();

        // Drain under way
        while (sink.records.size() == 0 && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        if (sink.records.size() == 0)
          fail("no FLOW record within 5000 cycles of the advance");

        // Plant and flush, one slice after another. DATA keeps its words
        // after a RAW_WRITE, so one value serves every row and each plant
        // costs one ring access.
        value.ing_packets = 2 + round;
        value.ing_bytes   = 700 + random_below(300);
        value.egr_packets = 1;
        value.egr_bytes   = 90 + random_below(90);
        write_data(data_words(TARGET_FLOW), {192'd0, encode_narrow(value, !parity())});
        for (int n = 0; n < LATE_PLANTS; n++) begin
          int s    = n % 4;
          int bank = (n / 4 + s) % BANKS;
          int flow = BANKS * (FLOW_ENTRIES / BANKS - 1) + bank;
          command(OP_RAW_WRITE, TARGET_FLOW, s, 0, flow, status);
          if (status != RING_DONE)
            fail($sformatf("RAW_WRITE of slice %0d flow group %0d answered %s", s, flow, status_text(status)));
          model.plant_closed(LVL_FLOW, s, flow, value);
          add_script(2*s, 0, make_event(flow, 9, 11, 5, 64 + n, 1));
          stream_mode[2*s] = SCRIPT;
        end
        $display("late_flush: %0d rows planted and flushed from cycle %0d to %0d", LATE_PLANTS,
                 advance_done_cycle + waited, cycle);
        drain_streams();
        wait_snapshot();
      end
    endtask

    // ---------------------------------------------------------------------------
    // byte_limit: byte sums brought to the limit, one byte past it, and planted above it
    // ---------------------------------------------------------------------------
    // Each group is one flow group, VF, tenant and port class that take the
    // same events. Their indices share index % 32, so they share a byte limit.
    // Port classes 30 and 31 do not exist, so those groups park their bytes
    // on port classes 2 and 3, which are not read.
    localparam int LIMIT_GROUPS = 6;

    function automatic void limit_group(int group, int slice, output int index[4], output bit pc_checked);
      int residues[LIMIT_GROUPS] = '{0, 1, 30, 31, 6, 7};
      int residue = residues[group];
      index[LVL_FLOW]   = residue + 32 * (2 * slice + 1);
      index[LVL_VF]     = residue + 32 * (8 + slice);
      index[LVL_TENANT] = residue + 32 * (4 + slice);
      pc_checked        = residue < PC_ENTRIES;
      index[LVL_PC]     = pc_checked ? residue : group;
    endfunction

    // Each group is read back in two slices only, to halve the time spent on
    // the ring. The snapshot still checks every group in every slice.
    task automatic check_limit_groups();
      int targets[4] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
      int index[4];
      bit pc_checked;
      for (int s = 0; s < 4; s++)
        for (int group = s % 2; group < LIMIT_GROUPS; group += 2) begin
          limit_group(group, s, index, pc_checked);
          for (int l = 0; l < 4; l++)
            if (l != LVL_PC || pc_checked)
              check_narrow(targets[l], s, index[l], 1, 1);
        end
    endtask

    task automatic run_byte_limit();
      int          targets[4] = '{TARGET_FLOW, TARGET_VF, TARGET_TENANT, TARGET_PC};
      int          index[4];
      bit          pc_checked;
      logic [15:0] status;
      start_up();
      for (int egress = 0; egress < 2; egress++) begin
        counts_t planted = zero_counts();

        // Byte-only events up to the limit, the last one partial
        for (int s = 0; s < 4; s++) begin
          for (int group = 0; group < LIMIT_GROUPS; group++) begin
            longint left;
            limit_group(group, s, index, pc_checked);
            left = byte_limit(index[LVL_FLOW]);
            while (left > 0) begin
              int bytes = left > 16383 ? 16383 : int'(left);
              add_script(2*s + egress, 0, make_event(index[0], index[1], index[2], index[3], bytes, 0));
              left -= bytes;
            end
          end
          stream_mode[2*s + egress] = SCRIPT;
        end
        drain_streams();
        wait_cycles(20);
        check_limit_groups();

        // One byte more spills the whole sum
        for (int s = 0; s < 4; s++) begin
          for (int group = 0; group < LIMIT_GROUPS; group++) begin
            limit_group(group, s, index, pc_checked);
            add_script(2*s + egress, 0, make_event(index[0], index[1], index[2], index[3], 1, 0));
          end
          stream_mode[2*s + egress] = SCRIPT;
        end
        drain_streams();
        wait_cycles(20);
        check_limit_groups();

        // Planted sum above the limit
        // One group per pass, now zero again, is raw-written with all 22 byte
        // bits set in the pass's direction, and one more byte must spill the
        // whole sum of 2^22. The snapshot is the check, because a missed
        // spill carries out of the field and leaves the entry zero as a spill
        // does, while 2^22 bytes go missing from the level. DATA keeps its
        // words after a RAW_WRITE, so it is written once.
        if (egress)
          planted.egr_bytes = (64'd1 << NW_BYTES_W) - 1;
        else
          planted.ing_bytes = (64'd1 << NW_BYTES_W) - 1;
        write_data(data_words(TARGET_VF), {192'd0, encode_narrow(planted, parity())});
        for (int s = 0; s < 4; s++) begin
          limit_group(4 + egress, s, index, pc_checked);
          for (int l = 0; l < 4; l++) begin
            command(OP_RAW_WRITE, targets[l], s, 0, index[l], status);
            if (status != RING_DONE)
              fail($sformatf("RAW_WRITE of target %0d slice %0d index %0d answered %s",
                             targets[l], s, index[l], status_text(status)));
            model.plant(l, s, index[l], planted, 1);
          end
          add_script(2*s + egress, 0, make_event(index[0], index[1], index[2], index[3], 1, 0));
          stream_mode[2*s + egress] = SCRIPT;
        end
        drain_streams();
        wait_cycles(20);

        advance_expect_done();
        wait_snapshot();
      end
    endtask

    // ---------------------------------------------------------------------------
    // byte_burst: byte-only traffic rotating over many entries
    // ---------------------------------------------------------------------------
    // Both streams of a slice offer the same event, so they combine on one
    // entry at every level and never meet on two entries of a bank. Flow
    // group k and tenant 2k rotate over the chosen entries, and the VF and
    // port class stay fixed. The events carry the largest byte count and no
    // packet. A rotating entry first spills in pass B / 16,383 + 1, which is
    // 133 + 4 (index % 32). A second spill could come no earlier than pass
    // 266, after the traffic ends, so the measured passes, from two before the
    // first of these to two after the last, hold every rotating spill. The
    // passes stay those of 16,383 B events when +burst_bytes sets another size.
    localparam int BURST_BYTES = 16383;
    localparam int BURST_LEAD  = 2;

    function automatic int spill_pass(int index);
      return int'(byte_limit(index) / BURST_BYTES) + 1;
    endfunction

    task automatic burst_variant(int entries, int bytes, output real rate, output longint most_stalled,
                                 output string stream);
      longint start[8];
      longint run_stalls[8];
      int     worst = 0;
      int     first_pass = spill_pass(0);
      int     last_pass  = 0;
      int     window;
      pulse_core_reset(reset_ns);
      wait_init();

      // Passes with a rotating spill, of flow group k and tenant 2k
      for (int index = 0; index < 2 * entries; index++) begin
        if (index >= entries && index % 2 == 1)
          continue;
        if (spill_pass(index) < first_pass)
          first_pass = spill_pass(index);
        if (spill_pass(index) > last_pass)
          last_pass = spill_pass(index);
      end
      window = last_pass - first_pass + 1 + 2 * BURST_LEAD;

      // Traffic
      for (int pass = 0; pass < last_pass + 2 * BURST_LEAD; pass++)
        for (int k = 0; k < entries; k++)
          for (int st = 0; st < 8; st++)
            add_script(st, 0, make_event(k, 0, 2 * k, 0, bytes, 0));
      start = stall_edges;
      for (int st = 0; st < 8; st++)
        stream_mode[st] = SCRIPT;

      // Burst passes
      wait_cycles((first_pass - BURST_LEAD - 1) * entries);
      measure_rate(window * entries, rate);
      drain_streams();
      for (int st = 0; st < 8; st++) begin
        run_stalls[st] = stall_edges[st] - start[st];
        if (run_stalls[st] > run_stalls[worst])
          worst = st;
      end
      most_stalled = run_stalls[worst];
      $display("byte_burst: %0d entries, %0d B, %0.4f events per cycle on the slowest slice over passes %0d to %0d",
               entries, bytes, rate, first_pass - BURST_LEAD, last_pass + BURST_LEAD);
      $display("byte_burst: %0d entries, stalled cycles per stream in those passes %0d %0d %0d %0d %0d %0d %0d %0d",
               entries, stalls[0], stalls[1], stalls[2], stalls[3], stalls[4], stalls[5], stalls[6], stalls[7]);
      $display("byte_burst: %0d entries, stalled cycles per stream in the whole run %0d %0d %0d %0d %0d %0d %0d %0d",
               entries, run_stalls[0], run_stalls[1], run_stalls[2], run_stalls[3],
               run_stalls[4], run_stalls[5], run_stalls[6], run_stalls[7]);
      stream = stream_text(worst);

      // Counts after the burst
      advance_expect_done();
      wait_snapshot();
    endtask

    task automatic run_byte_burst();
      int     sizes[4] = '{16, 32, 48, 64};
      int     bytes;
      real    rate;
      real    lowest = 2.0;
      longint stalled;
      longint most_stalled = 0;
      string  stream;
      string  worst_stream;
      int     worst_entries;
      if (!$value$plusargs("burst_bytes=%d", bytes))
        bytes = BURST_BYTES;
      start_up();
      foreach (sizes[i]) begin
        burst_variant(sizes[i], bytes, rate, stalled, stream);
        if (rate < lowest)
          lowest = rate;
        if (stalled > most_stalled) begin
          most_stalled  = stalled;
          worst_stream  = stream;
          worst_entries = sizes[i];
        end
      end
      $display("FIGURE byte_burst_events_per_cycle %0.4f", lowest);
      $display("FIGURE byte_burst_stalled_cycles %0d", most_stalled);

      // The simulator stops at the first failure, so the verdict waits for
      // every size to be measured and checked.
      if (most_stalled != 0)
        fail($sformatf("%s had %0d stalled cycles with %0d entries of %0d B events, outside an epoch change and with no bank collision",
                       worst_stream, most_stalled, worst_entries, bytes));
      else if (lowest < 2.0)
        fail($sformatf("a slice took %0.4f events per cycle over the burst passes with no stalled cycle", lowest));
    endtask
