// Predictor testbench runs

  // One cycle of events, in port order
  function stimulus_t events_of(bit [11:0] sigs [$], bit ups [$]);
    stimulus_t stimulus;
    stimulus = quiet();
    foreach (sigs[e]) begin
      stimulus.event_valid[e] = 1'b1;
      stimulus.event_sig[e] = sigs[e];
      stimulus.event_up[e] = ups[e];
    end
    return stimulus;
  endfunction

  // Look up counters for a while, one port in each half, so the queues drain
  task settle(bit [11:0] watched [$], int cycles);
    stimulus_t stimulus;
    bit [11:0] sig;
    for (int i = 0; i < cycles; i++) begin
      stimulus = quiet();
      sig = watched[i % watched.size()];
      stimulus.lookup_valid[i % 2] = 1'b1;
      stimulus.lookup_sig[i % 2] = sig;
      stimulus.lookup_valid[(i + 1) % 2] = 1'b1;
      stimulus.lookup_sig[(i + 1) % 2] = {!sig[11], 11'(random_word())};
      cycle(stimulus);
    end
  endtask

  // Apply one cycle of events with the watched counters looked up around it
  task apply(bit [11:0] sigs [$], bit ups [$], bit [11:0] watched [$]);
    stimulus_t stimulus;
    stimulus = events_of(sigs, ups);
    stimulus.lookup_valid[0] = 1'b1;
    stimulus.lookup_sig[0] = watched[0];
    cycle(stimulus);
    settle(watched, VISIBLE_AFTER + 4);
  endtask

  // Expect a counter's value exactly
  task expect_counter(bit [11:0] sig, bit [2:0] value, string what);
    require(model.lookup(sig) == value, $sformatf("%s: model holds %0d, expected %0d", what, model.lookup(sig), value));
    settle('{sig}, 4);
  endtask

  // Mixed lookups and training with merges on hot rows
  task test_random();
    make_hot_rows(8);
    run_random(20000, 80, 25, 30);
    require(window_count > 500, $sformatf("only %0d lookups inside a training window", window_count));
    require(row_merge_count > 200, $sformatf("only %0d events merged into a row update", row_merge_count));
    require(counter_merge_count > 50, $sformatf("only %0d events merged on one counter", counter_merge_count));
  endtask

  // Saturation at 0 and 7, where the order of one cycle's events matters
  task test_saturate();
    bit [11:0] a;
    bit [11:0] b;
    bit [11:0] d;
    make_hot_rows(2);
    a = {hot_row[0], 4'h3};
    b = {hot_row[0], 4'h9};
    d = {hot_row[1], 4'h5};

    // Climb to 7 with four events a cycle on one counter
    apply('{a, a, a, a}, '{1, 1, 1, 1}, '{a, b, d});
    expect_counter(a, 3'd5, "four up");
    apply('{a, a, a, a}, '{1, 1, 1, 1}, '{a, b, d});
    expect_counter(a, 3'd7, "saturate up");
    apply('{a, a}, '{1, 0}, '{a, b, d});
    expect_counter(a, 3'd6, "up then down at 7");
    apply('{a, a, a}, '{1, 1, 0}, '{a, b, d});
    expect_counter(a, 3'd6, "up, up, down at 6");

    // Fall to 0
    apply('{a, a, a, a}, '{0, 0, 0, 0}, '{a, b, d});
    expect_counter(a, 3'd2, "four down");
    apply('{a, a, a, a}, '{0, 0, 0, 0}, '{a, b, d});
    expect_counter(a, 3'd0, "saturate down");
    apply('{a, a}, '{0, 1}, '{a, b, d});
    expect_counter(a, 3'd1, "down then up at 0");
    apply('{a, a, a}, '{0, 0, 1}, '{a, b, d});
    expect_counter(a, 3'd1, "down, down, up at 1");

    // Interleave two counters of one row and one of the other half
    apply('{b, a, b, d}, '{1, 1, 1, 0}, '{a, b, d});
    apply('{d, d, b, a}, '{0, 0, 1, 0}, '{a, b, d});
    expect_counter(b, 3'd4, "two counters of one row");
    expect_counter(d, 3'd0, "other half");

    // Long runs against both ends
    for (int phase = 0; phase < 16; phase++) begin
      for (int i = 0; i < 150; i++) begin
        stimulus_t stimulus;
        stimulus = quiet();
        for (int e = 0; e < 4; e++) begin
          stimulus.event_valid[e] = percent(60);
          stimulus.event_sig[e] = (e % 3 == 0) ? a : (e % 3 == 1) ? b : d;
          stimulus.event_up[e] = percent(phase % 2 ? 15 : 85);
        end
        stimulus.lookup_valid[0] = 1'b1;
        stimulus.lookup_sig[0] = percent(50) ? a : b;
        stimulus.lookup_valid[1] = 1'b1;
        stimulus.lookup_sig[1] = percent(50) ? d : {!a[11], 11'(random_word())};
        cycle(limit_load(stimulus));
      end
      settle('{a, b, d}, VISIBLE_AFTER + 4);
    end
    require(saturated_count > 200, $sformatf("only %0d events at a saturated counter", saturated_count));
  endtask

  // Events merged on one counter and on one row, within a cycle and over cycles
  task test_merge();
    bit [11:0] row_a [4];
    bit [11:0] row_b [4];
    bit [11:0] row_c [4];
    make_hot_rows(4);
    for (int i = 0; i < 4; i++) begin
      row_a[i] = {hot_row[0], 4'(random_range(3, 0) + 4 * i)};
      row_b[i] = {hot_row[2], 4'(random_range(3, 0) + 4 * i)};
      row_c[i] = {hot_row[1], 4'(random_range(3, 0) + 4 * i)};
    end
    for (int round = 0; round < 6; round++) begin
      bit u [4];
      for (int e = 0; e < 4; e++) begin
        u[e] = percent(round < 3 ? 75 : 25);
      end

      // Four counters of one row
      apply('{row_a[0], row_a[1], row_a[2], row_a[3]}, '{u[0], u[1], u[2], u[3]}, '{row_a[0], row_a[3], row_c[0]});

      // Two rows of one half, two counters each
      apply('{row_a[0], row_b[1], row_a[2], row_b[3]}, '{u[1], u[2], u[3], u[0]}, '{row_a[2], row_b[1], row_c[1]});

      // Two rows in different halves
      apply('{row_c[0], row_a[1], row_c[0], row_a[1]}, '{u[2], u[3], u[0], u[1]}, '{row_c[0], row_a[1]});

      // Three events on one counter and one elsewhere
      apply('{row_b[2], row_c[3], row_b[2], row_b[2]}, '{u[3], u[0], u[1], u[2]}, '{row_b[2], row_c[3]});

      // One row in consecutive cycles, each a separate row update
      for (int i = 0; i < 4; i++) begin
        stimulus_t stimulus;
        bit flipped;
        flipped = !u[i];
        stimulus = events_of('{row_a[i], row_a[(i + 1) % 4]}, '{u[i], flipped});
        stimulus.lookup_valid[0] = 1'b1;
        stimulus.lookup_sig[0] = row_a[i];
        cycle(stimulus);
      end
      settle('{row_a[0], row_a[1], row_a[2], row_a[3]}, VISIBLE_AFTER + 4);
    end

    // Random traffic on two rows, most events merged
    make_hot_rows(2);
    run_random(8000, 60, 40, 70);
    require(row_merge_count > 500, $sformatf("only %0d events merged into a row update", row_merge_count));
    require(counter_merge_count > 200, $sformatf("only %0d events merged on one counter", counter_merge_count));
  endtask

  // Lookups of the row that training is writing, inside and after the window
  task test_collide();
    stimulus_t stimulus;
    bit [11:0] target;
    bit [11:0] neighbour;
    make_hot_rows(2);
    for (int round = 0; round < 300; round++) begin
      target = {hot_row[round % 2], 4'(random_word())};
      neighbour = {target[11:4], 4'(random_word())};
      for (int i = -2; i < VISIBLE_AFTER + 4; i++) begin
        stimulus = quiet();
        if (i == 0 || (i == 1 && percent(50))) begin
          bit up_target;
          bit up_neighbour;
          up_target = 1'(random_word());
          up_neighbour = 1'(random_word());
          stimulus = events_of('{target, neighbour}, '{up_target, up_neighbour});
        end

        // Alternate the ports on the target so one read port of its half stays free
        stimulus.lookup_valid[i & 1] = 1'b1;
        stimulus.lookup_sig[i & 1] = percent(75) ? target : neighbour;
        stimulus.lookup_valid[!(i & 1)] = 1'b1;
        stimulus.lookup_sig[!(i & 1)] = {!target[11], 11'(random_word())};
        cycle(stimulus);
      end
    end

    // Random traffic with most lookups on the trained rows
    run_random(8000, 90, 20, 40);
    require(window_count > 3000, $sformatf("only %0d lookups inside a training window", window_count));
  endtask

  // Clear sweeps with lookups during them and events that must be dropped
  task test_clear();
    stimulus_t stimulus;
    longint    dropped_before;
    make_hot_rows(8);
    for (int round = 0; round < 3; round++) begin
      run_random(1500, 70, 25, 30);
      drain();
      dropped_before = dropped_count;

      // Clear, with lookups and events in the same cycle
      stimulus = random_events(quiet(), 75);
      stimulus.lookup_valid[0] = 1'b1;
      stimulus.lookup_sig[0] = random_sig(1'b1);
      stimulus.lookup_valid[1] = 1'b1;
      stimulus.lookup_sig[1] = random_sig(1'b1);
      stimulus.clear = 1'b1;
      cycle(stimulus);

      // Lookups see the old value or 1, and events are dropped, away from the sweep's end
      while (1) begin
        begin_cycle();
        if (!sweeping) begin
          break;
        end
        stimulus = quiet();
        if (cycle_count - sweep_start < SWEEP_ROWS - 8) begin
          stimulus = random_events(stimulus, 40);
        end
        for (int p = 0; p < 2; p++) begin
          stimulus.lookup_valid[p] = percent(80);
          stimulus.lookup_sig[p] = random_sig(1'b1);
        end
        drive_cycle(stimulus);
      end
      require(dropped_count - dropped_before > 100, "too few events sent during the clear");

      // The first cycle after the sweep takes lookups and events
      stimulus = random_stimulus(100, 50, 30);
      drive_cycle(stimulus);
      $display("cycle %0d: first cycle after the clear", cycle_count);
      run_random(600, 80, 25, 30);
    end
    require(clear_lookup_count > 200, $sformatf("only %0d lookups during a clear", clear_lookup_count));
  endtask

  // Resets in mid-traffic and during the sweep, then a lookup and events in the first ready cycle
  task test_reset();
    stimulus_t stimulus;
    make_hot_rows(8);
    for (int round = 0; round < 5; round++) begin
      run_random(1000 + random_range(500, 0), 80, 40, 30);
      reset_predictor(random_range(6, 1), round == 2 ? 40 + random_range(60, 0) : 0);
      stimulus = random_stimulus(100, 50, 30);
      stimulus.lookup_valid[0] = 1'b1;
      stimulus.lookup_valid[1] = 1'b1;
      drive_cycle(stimulus);
      $display("cycle %0d: first cycle after the reset sweep", cycle_count);
      run_random(400, 80, 25, 30);
    end
  endtask

  // Fill one half's training queue while lookups take both of its read ports
  task test_overflow();
    stimulus_t stimulus;
    bit [7:0]  idle_row;
    bit [7:0]  rows [8];
    bit [7:0]  other_rows [2];
    bit [11:0] watched [$];
    longint    drops_before;
    int        drops_expected;
    bit        half;
    bit        partial;
    make_hot_rows(4);
    for (int round = 0; round < 8; round++) begin
      half = round % 2;
      partial = (round / 2) % 2;
      run_random(500, 70, 25, 30);
      drain();

      // Pick the rows: one for the starving lookups, eight to train, two in the other half
      idle_row = {half, 7'(random_word())};
      for (int r = 0; r < 8; r++) begin
        rows[r] = {half, 7'(idle_row[6:0] + 1 + r)};
      end
      other_rows[0] = {!half, 7'(random_word())};
      other_rows[1] = {!half, 7'(other_rows[0][6:0] + 1)};
      watched.delete();
      drops_before = queue_drop_count;
      drops_expected = 0;

      // Starve the half for 36 cycles, and fill its queue with four row updates in two cycles
      for (int i = 0; i < 36; i++) begin
        stimulus = quiet();
        stimulus.lookup_valid[0] = 1'b1;
        stimulus.lookup_sig[0] = {idle_row, 4'(random_word())};
        stimulus.lookup_valid[1] = 1'b1;
        stimulus.lookup_sig[1] = {idle_row, 4'(random_word())};
        case (i)
          3: begin
            if (partial) begin
              stimulus = events_into(stimulus, '{{rows[0], 4'd1}, {other_rows[0], 4'd6}, {rows[1], 4'd3}});
            end else begin
              stimulus = events_into(stimulus, '{{rows[0], 4'd1}, {rows[0], 4'd2}, {rows[1], 4'd3}, {rows[2], 4'd4}});
            end
          end
          4: begin
            // Two queued updates leave room for ranks 0 and 1 only
            if (partial) begin
              stimulus = events_into(stimulus, '{{rows[2], 4'd5}, {rows[3], 4'd7}, {rows[2], 4'd5}, {rows[4], 4'd8}});
              drops_expected += 1;
            end else begin
              stimulus = events_into(stimulus, '{{rows[3], 4'd5}, {other_rows[0], 4'd6}});
            end
          end
          5: begin
            stimulus = events_into(stimulus, '{{rows[4], 4'd7}, {rows[5], 4'd8}, {rows[6], 4'd9}, {rows[7], 4'd10}});
            drops_expected += 4;
          end
          6: begin
            stimulus = events_into(stimulus, '{{rows[0], 4'd1}, {other_rows[1], 4'd11}, {rows[0], 4'd1}});
            drops_expected += 2;
          end
          35: begin
            // The last starved cycle: an update that leaves in the next cycle still counts
            stimulus = events_into(stimulus, '{{rows[random_range(7, 0)], 4'(random_word())}});
            drops_expected += 1;
          end
          default: begin
            if (i > 6 && i < 30 && percent(40)) begin
              stimulus = events_into(stimulus, '{{rows[random_range(7, 0)], 4'(random_word())}});
              drops_expected += 1;
            end
          end
        endcase
        begin_cycle();
        if (i > 5 && seen_cfg_busy !== 1'b1) begin
          fail($sformatf("cfg_busy low with row updates waiting in a starved queue (cycle %0d of the starvation)", i));
        end
        drive_cycle(stimulus);
      end
      require(queue_drop_count - drops_before == drops_expected,
              $sformatf("queue rule dropped %0d events, the run expected %0d", queue_drop_count - drops_before, drops_expected));

      // Free the ports, then read every trained counter exactly
      drain();
      for (int r = 0; r < 8; r++) begin
        for (int slot_index = 0; slot_index < 16; slot_index++) begin
          watched.push_back({rows[r], 4'(slot_index)});
        end
      end
      watched.push_back({other_rows[0], 4'd6});
      watched.push_back({other_rows[1], 4'd11});
      settle(watched, watched.size() * 2);
      $display("cycle %0d: overflow round %0d of half %0d checked, %0d events dropped", cycle_count, round, half,
               drops_expected);
    end
  endtask

  // Events into a stimulus, up and down alternating
  function stimulus_t events_into(stimulus_t stimulus, bit [11:0] sigs [$]);
    foreach (sigs[e]) begin
      stimulus.event_valid[e] = 1'b1;
      stimulus.event_sig[e] = sigs[e];
      stimulus.event_up[e] = (e % 2 == 0);
    end
    return stimulus;
  endfunction

  // Training must become visible when its window closes, with lookups holding both read
  // ports of its half for a while before and inside the window
  task test_starve();
    stimulus_t stimulus;
    bit [11:0] target;
    int        starve_cycles;
    int        open_after_event;
    bit        blocked;
    int        port;
    longint    ends_before;
    make_hot_rows(2);
    ends_before = window_end_count;
    for (int round = 0; round < 40; round++) begin
      target = {hot_row[round % 2], 4'(random_word())};
      starve_cycles = random_range(16, 0);
      drain();
      open_after_event = 0;
      for (int i = 0; open_after_event < VISIBLE_AFTER + 4; i++) begin
        stimulus = quiet();
        if (i == 2) begin
          stimulus = events_of('{target}, '{1'(round % 3 != 0)});
        end

        // Look the target up every cycle, with the other port in its half or not
        blocked = (i < 2 + starve_cycles) || percent(30);
        port = random_range(1, 0);
        stimulus.lookup_valid[port] = 1'b1;
        stimulus.lookup_sig[port] = target;
        stimulus.lookup_valid[1 - port] = 1'b1;
        stimulus.lookup_sig[1 - port] = {blocked ? target[11] : !target[11], 11'(random_word())};
        cycle(stimulus);
        if (i >= 2 && !blocked) begin
          open_after_event++;
        end
      end
    end
    require(window_end_count - ends_before >= 40,
            $sformatf("only %0d lookups where a window closed", window_end_count - ends_before));

    // Random traffic with no limit on starvation streaks
    streak_limit = 1000;
    run_random(6000, 95, 15, 30);
  endtask
