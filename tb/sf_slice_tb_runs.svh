// Slice testbench runs

  // Configuration packet fields
  function automatic bit [45:0] config_addr(bit write, bit [7:0] reg_index, bit [31:0] data);
    bit [45:0] addr;
    addr = '0;
    addr[45] = write;
    addr[39:32] = reg_index;
    addr[31:0] = data;
    return addr;
  endfunction

  function automatic void send(int port, bit [3:0] opcode, bit [45:0] addr, int core);
    item_t item;
    item.addr = addr;
    item.opcode = opcode;
    item.core = 7'(core);
    script_queue[port].push_back(item);
  endfunction

  function automatic void config_write(bit [7:0] reg_index, bit [31:0] data);
    send(0, OP_CONFIG, config_addr(1'b1, reg_index, data), 0);
  endfunction

  function automatic void config_read(bit [7:0] reg_index);
    send(0, OP_CONFIG, config_addr(1'b0, reg_index, '0), 0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick_done);
  endtask

  function automatic bit requests_busy();
    return offer_valid[0] || offer_valid[1] || script_queue[0].size() > 0 || script_queue[1].size() > 0 ||
           outstanding_count() > 0;
  endfunction

  function automatic bit slice_busy();
    bit expected;
    expected = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (expected_bi[b].size() > 0) begin
        expected = 1'b1;
      end
    end
    return requests_busy() || credit_queue.size() > 0 || expected;
  endfunction

  // Wait until every request is answered
  task automatic wait_answers(int limit = 5000);
    longint start;
    start = cycle;
    while (requests_busy()) begin
      @(tick_done);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles", outstanding_count(), limit));
        return;
      end
    end
  endtask

  // Wait until every request is answered, every back-invalidation seen and every credit returned
  task automatic wait_idle(int limit = 5000);
    longint start;
    start = cycle;
    while (slice_busy()) begin
      @(tick_done);
      if (cycle - start > limit) begin
        fail($sformatf("slice not idle after %0d cycles: %0d unanswered, %0d credits owed", limit,
                       outstanding_count(), credit_queue.size()));
        for (int b = 0; b < BANKS; b++) begin
          foreach (expected_bi[b][i]) begin
            fail($sformatf("back-invalidation of %h presence %h from bank %0d never seen", expected_bi[b][i].addr,
                           expected_bi[b][i].presence, b));
          end
        end
        return;
      end
    end
    if (exact) begin
      process_all();
      for (int b = 0; b < BANKS; b++) begin
        foreach (expected_bi[b][i]) begin
          fail($sformatf("back-invalidation of %h presence %h from bank %0d never seen", expected_bi[b][i].addr,
                         expected_bi[b][i].presence, b));
        end
        expected_bi[b].delete();
        if (model.bank_model[b].victim_count() != 0) begin
          fail($sformatf("model of bank %0d still holds %0d victims when idle", b,
                         model.bank_model[b].victim_count()));
        end
      end
    end
    if (bi_credits != BI_CREDITS) begin
      fail($sformatf("%0d credits held by the slice when idle", bi_credits));
    end
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
  endtask

  // Reset the slice and wait for its ports to open
  task automatic reset_slice(int cycles);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
    wait_cycles(2);
    while (in_reset || init_wait) begin
      @(tick_done);
    end
  endtask

  // Reset, then make insertion independent of the predictor for exact results
  task automatic start_slice(bit exact_thresholds);
    reset_slice(8);
    if (exact_thresholds) begin
      config_write(REG_THRESHOLDS, 32'h0000_00f8);
      wait_idle();
    end
  endtask

  task automatic run_traffic(int cycles);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(cycles);
    stop_traffic();
  endtask

  // Sets of a pool in every bank, sampled and not, some a single bit apart
  function automatic void standard_pool(int tags_per_set);
    int sets [$];
    sets = '{8'h14, 8'h15, 8'h54, 8'h94, 8'h96, 8'hc3};
    make_pool(sets, tags_per_set);
  endfunction

  // Throughput under hashed addresses, after the filter has filled
  task automatic run_workload();
    longint start_count;
    real    rate;
    exact = 1'b0;
    lock_mode = LOCK_LINE;
    max_cycles = 60000;
    start_slice(1'b0);
    traffic_mode = TRAFFIC_FRESH;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    while (allocation_count < 16384) begin
      wait_cycles(1);
    end
    $display("[%s] cycle %0d: filter filled by %0d allocations", test_name, cycle, allocation_count);
    traffic_mode = TRAFFIC_WORKLOAD;
    start_count = accepted_count;
    wait_cycles(4096);
    rate = real'(accepted_count - start_count) / 4096.0;
    stop_traffic();
    $display("FIGURE sustained_lookups_per_cycle %0.3f", rate);
    wait_idle();
  endtask

  // Hits spread over the banks from both ports
  task automatic run_peak();
    int        window [$];
    int        sum;
    int        best;
    int        sets [$];
    bit [45:0] lines [2][$];
    lock_mode = LOCK_SET;
    start_slice(1'b1);

    // Allocate lines in sets that are not sampled, so hits write nothing
    sets = '{8'h21, 8'h42, 8'h63, 8'h85};
    make_pool(sets, 6);
    foreach (pool[i]) begin
      send(i % 2, OP_READ_SHARED, pool[i], (i * 9) % 128);
    end
    wait_idle();

    traffic_mode = TRAFFIC_HITS;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    for (int c = 0; c < 600; c++) begin
      wait_cycles(1);
      window.push_back(accepted_this_cycle);
    end
    stop_traffic();
    best = 0;
    sum = 0;
    foreach (window[i]) begin
      sum += window[i];
      if (i >= 32) begin
        sum -= window[i - 32];
      end
      if (i >= 31 && sum > best) begin
        best = sum;
      end
    end
    $display("FIGURE peak_lookups_per_cycle %0.3f", real'(best) / 32.0);
    wait_idle();

    // READ_SHARED hits alone, two lines a port in each bank, in sets of their
    // own. Port 1 runs two banks behind port 0, so the ports never meet at a bank.
    for (int i = 0; i < 8; i++) begin
      lines[0].push_back(make_line(i % 4, 8'h0d, 30'h0044_0000 + 30'(i)));
      lines[1].push_back(make_line((i + 2) % 4, 8'h4e, 30'h0045_0000 + 30'(i)));
    end
    check_read_shared_hits(lines, 800, 1.99, "READ_SHARED hits from both ports over the four banks");
  endtask

  // Repeated READ_SHARED of lines that the port's own cluster holds alone. Each
  // line is read twice first, so that it is present in state E and no later
  // read changes it. Each port then offers one of its lines every cycle, round
  // robin, and must take every one after the first responses, at the latency
  // of an idle slice. A core that holds the line drops it silently before it
  // reads again, because the cores of a cluster take turns.
  task automatic check_read_shared_hits(bit [45:0] lines [2][$], int cycles, real least, string what);
    int        cluster [2];
    int        issued [2];
    int        core;
    int        quarter;
    int        first_worst;
    int        last_worst;
    int        worst;
    longint    start_count;
    real       rate;
    bit [45:0] line;
    cluster = '{1, 2};
    issued = '{0, 0};

    // Allocate every line, then hit it once
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 2; p++) begin
        foreach (lines[p][i]) begin
          send(p, OP_READ_SHARED, lines[p][i], 8 * cluster[p] + pass);
        end
      end
      wait_idle();
    end

    // Offer a hit on each port every cycle
    stream_latency.delete();
    stream_record = 1'b1;
    start_count = 0;
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < 2; p++) begin
        while (lines[p].size() > 0 && script_queue[p].size() < 2) begin
          line = lines[p][issued[p] % lines[p].size()];
          core = 8 * cluster[p] + (2 + issued[p] / lines[p].size()) % 8;
          issued[p]++;
          if (holders_of(line)[core] && may_drop(line, core)) begin
            drop_core(line, core);
          end
          if (!may_read(line, core, 1'b0)) begin
            fail($sformatf("bench: core %0d may not read %h again", core, line));
          end
          send(p, OP_READ_SHARED, line, core);
        end
      end
      if (c == 32) begin
        start_count = port_accepted[0] + port_accepted[1];
      end
      wait_cycles(1);
    end
    rate = real'(port_accepted[0] + port_accepted[1] - start_count) / real'(cycles - 32);
    wait_idle();
    stream_record = 1'b0;

    // Compare the latency of the first responses with the last quarter
    quarter = stream_latency.size() / 4;
    first_worst = 0;
    last_worst = 0;
    worst = 0;
    foreach (stream_latency[i]) begin
      if (i < 16 && stream_latency[i] > first_worst) begin
        first_worst = stream_latency[i];
      end
      if (i >= stream_latency.size() - quarter && stream_latency[i] > last_worst) begin
        last_worst = stream_latency[i];
      end
      if (stream_latency[i] > worst) begin
        worst = stream_latency[i];
      end
    end
    $display("[%s] %s: %0.3f lookups a cycle over %0d cycles, largest latency %0d cycles in the first 16 responses and %0d in the last quarter",
             test_name, what, rate, cycles - 32, first_worst, last_worst);
    if (rate < least) begin
      fail($sformatf("%s run at %0.3f a cycle, expected at least %0.2f", what, rate, least));
    end
    if (last_worst > first_worst) begin
      fail($sformatf("%s: latency climbs from %0d to %0d cycles", what, first_worst, last_worst));
    end
    if (worst > LATENCY_BOUND) begin
      fail($sformatf("%s: latency %0d cycles, above the bound of %0d", what, worst, LATENCY_BOUND));
    end
  endtask

  // One request at a time at every bank
  task automatic run_latency();
    int sets [$];
    item_t item;
    lock_mode = LOCK_BANK;
    start_slice(1'b1);
    sets = '{8'h3a, 8'h58};
    make_pool(sets, WAYS + 4);
    weight[CHOICE_READ_SHARED] = 50;
    weight[CHOICE_READ_UNIQUE] = 10;
    weight[CHOICE_EVICT] = 25;
    weight[CHOICE_QUERY] = 10;
    weight[CHOICE_INVALIDATE] = 5;
    for (int b = 0; b < BANKS; b++) begin
      bank_mask[0] = 4'(1 << b);
      bank_mask[1] = 4'(1 << b);

      // Fill one set past its ways, so the last misses also evict
      for (int n = 0; n < WAYS + 3; n++) begin
        send(n % 2, OP_READ_SHARED, make_line(b, 8'h3a, 30'h0004_0000 + 30'(n)), (n * 5) % 128);
        wait_idle();
        wait_cycles(2);
      end
      for (int n = 0; n < 2 * WAYS + 16; n++) begin
        if (generate_item(n % 2, item)) begin
          script_queue[n % 2].push_back(item);
          wait_idle();
          wait_cycles(2);
        end
      end
      $display("[%s] bank %0d: %0d requests, largest latency %0d cycles", test_name, b, latency_samples[b],
               latency_max[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (latency_samples[b] == 0) begin
        fail($sformatf("no latency sample at bank %0d", b));
      end
      $display("FIGURE bank%0d_latency_cycles %0d", b, latency_max[b]);
    end
  endtask

  // Mid-traffic resets and an access in the first cycle after each
  task automatic run_reset();
    lock_mode = LOCK_SET;
    max_cycles = 30000;
    start_slice(1'b1);
    standard_pool(3 * WAYS);
    rsp_ready_pct[0] = 80;
    rsp_ready_pct[1] = 80;
    credit_delay_min = 2;
    credit_delay_max = 30;
    for (int round = 0; round < 4; round++) begin
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
      wait_cycles(400 + 97 * round);
      case (round)
        1: begin
          credit_hold = 1'b1;
          wait_cycles(150);
        end
        2: begin
          traffic_on[0] = 1'b0;
          wait_cycles(10);
          config_read(REG_ERR_COUNT1);
          wait_cycles(3);
        end
        default: begin
        end
      endcase
      $display("[%s] cycle %0d: reset in traffic, %0d requests outstanding, %0d credits owed", test_name, cycle,
               outstanding_count(), credit_queue.size());
      rst_n <= 1'b0;
      wait_cycles(6);
      credit_hold = 1'b0;
      traffic_on[0] = 1'b0;
      traffic_on[1] = 1'b1;
      rst_n <= 1'b1;

      // Reset again halfway through initialization
      if (round == 3) begin
        wait_cycles(120);
        $display("[%s] cycle %0d: reset during initialization", test_name, cycle);
        rst_n <= 1'b0;
        wait_cycles(4);
        rst_n <= 1'b1;
      end

      // Offer on both ports while initialization runs, then restore exact thresholds
      wait_cycles(2);
      standard_pool(3 * WAYS);
      send(0, OP_READ_SHARED, make_line(round, 8'h7f, 30'h0005_0000 + 30'(round)), random_below(128));
      config_write(REG_THRESHOLDS, 32'h0000_00f8);
      first_access_check = 1'b1;
      while (in_reset || init_wait) begin
        @(tick_done);
      end
      wait_cycles(2);
      if (first_access_count != 2) begin
        fail($sformatf("%0d of 2 ports accepted a request in the first ready cycle", first_access_count));
      end
      first_access_check = 1'b0;
      first_access_count = 0;
    end
    run_traffic(600);
    wait_idle();
  endtask

  // Mid-traffic resets, each driven low right after an edge at which both ports
  // offer READ_SHARED. The first cycle with rst_n low then meets a request on
  // each port while responses and back-invalidations are in flight. A request
  // that transfers at the edge that ends it must never be answered.
  task automatic run_reset_offers();
    int waited;
    int sets [$];
    int first_count;
    int first_offers;
    int first_taken;
    lock_mode = LOCK_SET;
    start_slice(1'b1);
    first_count = reset_count;
    first_offers = reset_offer_count;
    first_taken = first_cycle_taken;

    // Two sets a bank, so that misses soon evict
    sets = '{8'h25, 8'h66};
    make_pool(sets, 2 * WAYS);
    weight[CHOICE_READ_SHARED] = 70;
    weight[CHOICE_READ_UNIQUE] = 10;
    weight[CHOICE_EVICT] = 10;
    weight[CHOICE_QUERY] = 8;
    weight[CHOICE_INVALIDATE] = 2;
    credit_delay_min = 2;
    credit_delay_max = 12;
    for (int round = 0; round < 5; round++) begin
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
      wait_cycles(200 + 41 * round);

      // Wait for READ_SHARED on both ports
      waited = 0;
      while (!(offer_valid[0] && offer_valid[1] && pending[offer_txn[0]].opcode == OP_READ_SHARED &&
               pending[offer_txn[1]].opcode == OP_READ_SHARED)) begin
        @(tick_done);
        waited++;
        if (waited > 500) begin
          fail("no cycle with READ_SHARED offered on both ports");
          break;
        end
      end
      $display("[%s] cycle %0d: reset with READ_SHARED offered on both ports, %0d requests outstanding, %0d credits owed",
               test_name, cycle, outstanding_count(), credit_queue.size());
      rst_n <= 1'b0;
      wait_cycles(6);
      stop_traffic();
      rst_n <= 1'b1;

      // Restore exact thresholds once the ports open
      wait_cycles(2);
      config_write(REG_THRESHOLDS, 32'h0000_00f8);
      while (in_reset || init_wait) begin
        @(tick_done);
      end
      wait_idle();
    end
    run_traffic(400);
    wait_idle();
    $display("[%s] %0d of %0d mid-traffic resets began with READ_SHARED offered on both ports, %0d requests taken in their first cycle",
             test_name, reset_offer_count - first_offers, reset_count - first_count,
             first_cycle_taken - first_taken);
    if (reset_count - first_count != 5 || reset_offer_count - first_offers != 5) begin
      fail($sformatf("%0d of %0d mid-traffic resets began with READ_SHARED offered on both ports, expected 5 of 5",
                     reset_offer_count - first_offers, reset_count - first_count));
    end
  endtask

  // Register reads, reset values and refused writes
  task automatic run_config();
    int sets [$];
    bit [31:0] all_ways;
    all_ways = 32'((longint'(1) << WAYS) - 1);
    lock_mode = LOCK_BANK;
    start_slice(1'b0);

    // Reset values and unknown registers
    for (int reg_index = 0; reg_index < 16; reg_index++) begin
      config_read(8'(reg_index));
    end
    config_read(8'h10);
    config_read(8'h80);
    config_read(8'hff);
    config_write(8'h07, 32'h1);
    config_write(8'hff, 32'h1);
    config_write(REG_ERR_COUNT2, 32'h1234);
    wait_idle();

    // Way-disable masks before the first lookup
    config_write(REG_WAY_DISABLE0, all_ways);
    config_write(REG_WAY_DISABLE1, 32'h0000_00f0 & all_ways);
    config_write(REG_WAY_DISABLE2, 32'h0000_8001 & all_ways);
    config_write(REG_WAY_DISABLE3, all_ways & ~32'h0000_0020);
    config_write(REG_SAMPLE_SELECT, 32'h2);
    config_write(REG_THRESHOLDS, 32'h0000_00f8);
    for (int reg_index = 0; reg_index < 6; reg_index++) begin
      config_read(8'(reg_index));
    end
    wait_idle();

    // First lookup, then masks and sampling are locked
    send(1, OP_QUERY, make_line(2, 8'h11, 30'h1234), 5);
    wait_idle();
    config_write(REG_WAY_DISABLE0, 32'h1);
    config_write(REG_WAY_DISABLE2, 32'h0);
    config_write(REG_SAMPLE_SELECT, 32'h1);
    config_write(REG_THRESHOLDS, 32'h0000_00f8);
    for (int reg_index = 0; reg_index < 6; reg_index++) begin
      config_read(8'(reg_index));
    end
    wait_idle();

    // Exact traffic on the disabled ways
    sets = '{8'h12, 8'h16, 8'h9a, 8'h41};
    make_pool(sets, WAYS + 4);
    run_traffic(2500);
    wait_idle();
    for (int reg_index = 6; reg_index < 16; reg_index++) begin
      config_read(8'(reg_index));
    end
    wait_idle();

    // A mask written at the same edge as the first lookup is ordered ahead of it
    $display("[%s] cycle %0d: way-disable packet and first lookup in one cycle", test_name, cycle);
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    wait_cycles(2);
    config_write(REG_WAY_DISABLE1, 32'h0000_000f & all_ways);
    send(1, OP_READ_SHARED, make_line(1, 8'h12, 30'h0007_0000), 17);
    first_access_check = 1'b1;
    while (in_reset || init_wait) begin
      @(tick_done);
    end
    wait_cycles(2);
    if (first_access_count != 2) begin
      fail($sformatf("%0d of 2 ports accepted a request in the first ready cycle", first_access_count));
    end
    first_access_check = 1'b0;
    first_access_count = 0;
    wait_idle();
    expect_response(0, "way-disable packet at the edge of the first lookup", 1'b0, 16'h0000, 16'h0000, 8'h00);
    config_write(REG_THRESHOLDS, 32'h0000_00f8);
    config_read(REG_WAY_DISABLE1);
    wait_idle();
    for (int n = 1; n < WAYS; n++) begin
      send(n % 2, OP_READ_SHARED, make_line(1, 8'h12, 30'h0007_0000 + 30'(n)), 17 + n);
    end
    wait_idle();

    // A refused request also counts as the first lookup
    $display("[%s] cycle %0d: address error as the first request after reset", test_name, cycle);
    reset_slice(6);
    send(1, OP_QUERY, make_line(2, 8'h12, 30'h5) | (46'(1) << 44), 9);
    wait_idle();
    config_write(REG_WAY_DISABLE2, 32'h1);
    config_read(REG_WAY_DISABLE2);
    wait_idle();
    expect_response(0, "way-disable mask after a refused request", 1'b0, 16'h0000, 16'h0000, 8'h00);
  endtask

  // Packets under full traffic on port 1, each answered within the drain bound
  task automatic run_config_drain();
    bit [31:0] thresholds [3];
    lock_mode = LOCK_BANK;
    drain_check = 1'b1;
    start_slice(1'b1);
    standard_pool(3 * WAYS);
    weight[CHOICE_READ_SHARED] = 50;
    weight[CHOICE_READ_UNIQUE] = 15;
    weight[CHOICE_EVICT] = 20;
    weight[CHOICE_QUERY] = 10;
    weight[CHOICE_INVALIDATE] = 5;
    thresholds = '{32'h0000_00f8, 32'h0000_00f0, 32'h0000_0000};
    traffic_on[1] = 1'b1;
    wait_cycles(300);
    for (int n = 0; n < 48; n++) begin
      case (n % 6)
        0: config_write(REG_THRESHOLDS, thresholds[(n / 6) % 3]);
        1: config_read(8'(REG_ERR_COUNT0 + (n / 6) % 4));
        2: config_write(REG_SAMPLE_SELECT, 32'h3);
        3: config_read(REG_THRESHOLDS);
        4: config_write(n == 28 ? REG_PRED_CLEAR : REG_THRESHOLDS, thresholds[(n / 5) % 3]);
        default: config_read(8'(REG_WAY_DISABLE0 + (n / 6) % 4));
      endcase
      wait_cycles(15 + random_below(40));
    end
    stop_traffic();
    wait_idle();
    $display("[%s] largest packet latency under traffic: %0d cycles (limit %0d)", test_name, config_latency_max,
             CONFIG_DRAIN_LIMIT);
  endtask

  // Credits withheld and re-requests of victims whose back-invalidation is in transit
  task automatic run_credits();
    int     sets [$];
    longint start_count;
    int     victims_queried;
    lock_mode = LOCK_BANK;
    max_cycles = 30000;
    start_slice(1'b1);
    sets = '{8'h25, 8'ha4};
    make_pool(sets, 2 * WAYS);
    weight[CHOICE_READ_SHARED] = 55;
    weight[CHOICE_READ_UNIQUE] = 10;
    weight[CHOICE_EVICT] = 15;
    weight[CHOICE_QUERY] = 15;
    weight[CHOICE_INVALIDATE] = 5;
    victim_pct = 40;
    run_traffic(1500);

    // Withhold every credit while traffic goes on
    $display("[%s] cycle %0d: credits withheld", test_name, cycle);
    credit_hold = 1'b1;
    run_traffic(800);
    $display("[%s] cycle %0d: credits returned, %0d back-invalidations waiting for them", test_name, cycle,
             credit_queue.size());
    credit_hold = 1'b0;
    last_response_cycle = cycle;
    wait_idle(8000);

    // Lookups that allocate nothing still pass while credits are withheld:
    // port 0 floods bank 0 with misses until back-invalidations stop it
    lock_mode = LOCK_SET;
    for (int flood = 0; flood < 2; flood++) begin
      $display("[%s] cycle %0d: port %0d blocked on credits, other lookups must pass", test_name, cycle, flood);
      credit_hold = 1'b1;
      for (int n = 0; n < 40; n++) begin
        send(flood, OP_READ_SHARED, make_line(flood, 8'h25, 30'h0009_0000 + 30'(flood * 64 + n)), 64 + n % 32);
      end
      wait_cycles(150);
      if (bi_credits != 0) begin
        fail($sformatf("flood of misses left %0d credits unused", bi_credits));
      end
      start_count = port_responses[1 - flood];
      send(1 - flood, OP_QUERY, make_line(flood, 8'ha4, 30'h0009_0000), 100);
      send(1 - flood, OP_EVICT, make_line(flood, 8'ha4, 30'h0009_0001), 101);
      send(1 - flood, OP_QUERY, make_line(1 - flood, 8'h25, 30'h0009_0002), 102);
      wait_cycles(60);
      if (port_responses[1 - flood] != start_count + 3) begin
        fail($sformatf("%0d of 3 lookups that allocate nothing answered while credits were withheld",
                       port_responses[1 - flood] - start_count));
      end
      credit_hold = 1'b0;
      last_response_cycle = cycle;
      wait_idle(8000);
    end

    // Fill the victim buffers of two banks at a time, then query every victim
    // they hold. The misses that wait for a victim slot are not issued until
    // credits return, so the queries may pass them on the other port.
    query_passes_lock = 1'b1;
    for (int round = 0; round < 2; round++) begin
      $display("[%s] cycle %0d: victim buffers of banks %0d and %0d full", test_name, cycle, 2 - 2 * round,
               3 - 2 * round);
      for (int b = 2 - 2 * round; b < 4 - 2 * round; b++) begin
        for (int n = 0; n < WAYS; n++) begin
          send(0, OP_READ_SHARED, make_line(b, 8'h27, 30'h000b_0000 + 30'(round * 64 + n)), 48 + n % 16);
        end
      end
      wait_idle();
      credit_hold = 1'b1;
      for (int b = 2 - 2 * round; b < 4 - 2 * round; b++) begin
        for (int n = 0; n < 12; n++) begin
          send(0, OP_READ_SHARED, make_line(b, 8'h27, 30'h000a_0000 + 30'(round * 64 + n)), 32 + n);
        end
        wait_cycles(60);
      end
      start_count = port_responses[1];
      victims_queried = 0;
      for (int b = 0; b < BANKS; b++) begin
        foreach (bank_victims[b][i]) begin
          send(1, OP_QUERY, bank_victims[b][i].addr, 120);
          victims_queried++;
        end
      end
      wait_cycles(100);
      if (port_responses[1] != start_count + victims_queried) begin
        fail($sformatf("%0d of %0d queries of held victims answered while credits were withheld",
                       port_responses[1] - start_count, victims_queried));
      end
      credit_hold = 1'b0;
      last_response_cycle = cycle;
      wait_idle(8000);
    end
    query_passes_lock = 1'b0;
    lock_mode = LOCK_BANK;

    // Full sets in every bank, so that each further miss evicts a held line
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < WAYS; n++) begin
        send(b / 2, OP_READ_SHARED, make_line(b, 8'h2b, 30'h000c_0000 + 30'(n)), 40 + n % 16);
      end
    end
    wait_idle();

    // Withheld credits stop evicting lookups only once the back-invalidation
    // queue behind the credits is full
    $display("[%s] cycle %0d: evicting misses against withheld credits", test_name, cycle);
    credit_hold = 1'b1;
    start_count = response_count;
    for (int n = 0; n < 32; n++) begin
      send((n % 4) / 2, OP_READ_SHARED, make_line(n % 4, 8'h2b, 30'h000d_0000 + 30'(n)), 64 + n % 32);
    end
    wait_cycles(200);
    $display("[%s] cycle %0d: %0d evicting misses answered with credits withheld", test_name, cycle,
             response_count - start_count);
    if (response_count - start_count < BI_CREDITS + BI_QUEUE_DEPTH) begin
      fail($sformatf("%0d evicting misses answered with credits withheld, expected at least %0d",
                     response_count - start_count, BI_CREDITS + BI_QUEUE_DEPTH));
    end
    credit_hold = 1'b0;
    last_response_cycle = cycle;
    wait_idle(8000);

    // Back-invalidations that queued behind withheld credits leave when the
    // credits return, but each still waits for the responses of its bank
    // that response port 0 holds back
    for (int round = 0; round < 2; round++) begin
      $display("[%s] cycle %0d: credits return while port 0 holds responses", test_name, cycle);
      credit_hold = 1'b1;
      rsp_ready_pct[0] = 0;
      for (int n = 0; n < 14; n++) begin
        if (round == 0) begin
          send(0, OP_READ_SHARED, make_line(1, 8'h2b, 30'h000e_0000 + 30'(n)), 80 + n % 16);
        end
        send(1, OP_READ_SHARED, make_line(2 + n % 2, 8'h2b, 30'h000e_1000 + 30'(round * 64 + n)), 96 + n % 16);
        if (round == 1) begin
          send(0, OP_READ_SHARED, make_line(n % 2, 8'h2b, 30'h000e_2000 + 30'(n)), 80 + n % 16);
        end
      end
      wait_cycles(120);
      credit_hold = 1'b0;
      wait_cycles(150);
      rsp_ready_pct[0] = 100;
      last_response_cycle = cycle;
      wait_idle(8000);
    end

    // Stop response port 1 long enough to fill its queue
    rsp_ready_pct[1] = 0;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(300);
    rsp_ready_pct[1] = 100;
    last_response_cycle = cycle;
    wait_cycles(200);
    stop_traffic();
    wait_idle(8000);

    // Slow credits: victims pile up in the banks
    credit_delay_min = 10;
    credit_delay_max = 90;
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 85;
    run_traffic(2000);
    wait_idle(8000);
  endtask

  // Check the last response of a port in a directed step
  function automatic void expect_response(int port, string step, bit hit, bit [15:0] presence, bit [15:0] snoop,
                                          bit [7:0] status);
    observed_t seen;
    seen = last_response[port];
    if (seen.hit != hit || seen.presence != presence || seen.snoop != snoop || seen.status != status) begin
      fail($sformatf("%s: expected hit %0d presence %h snoop %h status %h, got hit %0d presence %h snoop %h status %h",
                     step, hit, presence, snoop, status, seen.hit, seen.presence, seen.snoop, seen.status));
    end
  endfunction

  // Poison one way of a set through ERR_INJECT, alone in its set, then look up an
  // absent line of the set while the poisoned word is the newest write, one write
  // deeper, and in its macro, with writes to another set of the bank in between
  task automatic check_poisoned_way(int bank, int way);
    bit [45:0] line;
    bit [45:0] absent;
    bit [45:0] other;
    bit [7:0]  set;
    set = 8'h80 + 8'(way);
    for (int w = 0; w < way; w++) begin
      send(0, OP_READ_SHARED, make_line(bank, set, 30'h0031_0000 + 30'(w)), 8);
    end
    config_write(REG_ERR_INJECT, 32'(bank) | 32'(way << 4) | 32'h100);
    wait_idle();
    line = make_line(bank, set, 30'h0031_0000 + 30'(way));
    send(0, OP_READ_SHARED, line, 16);
    wait_idle();
    send(0, OP_QUERY, line, 24);
    wait_idle();
    expect_response(0, "lookup that finds a double error", 1'b0, 16'hffff, 16'hffff, 8'h20);
    absent = make_line(bank, set, 30'h0032_0000);
    other = make_line(bank, 8'hf0, 30'h0033_0000 + 30'(way));
    for (int k = 0; k < 4; k++) begin
      send(0, OP_QUERY, absent, 32);
      wait_idle();
      expect_response(0, "query of an absent line in a poisoned set", 1'b0, 16'hffff, 16'hffff, 8'h20);
      send(1, (k % 2) ? OP_EVICT : OP_READ_SHARED, other, 40);
      wait_idle();
    end
  endtask

  // Way of the model that holds a line, else -1
  function automatic int model_way(bit [45:0] line);
    int        bank;
    bit [7:0]  set;
    bank = bank_of(line);
    set = set_of(line);
    for (int w = 0; w < WAYS; w++) begin
      if (model.bank_model[bank].entry_valid(set, w) &&
          model.bank_model[bank].entry_tag[set][w] == sf_slice_model::tag_of(line)) begin
        return w;
      end
    end
    return -1;
  endfunction

  // A line shared by clusters 1 and 2 takes a double error when cluster 3 joins
  // it. The lookup that finds the error and a later miss in the set then answer
  // with presence 16'hFFFF, so that no READ_SHARED is granted exclusive beside
  // the lost holders. A query afterwards shows whether the miss allocated.
  task automatic check_poisoned_answers(int bank, bit [7:0] set, bit [3:0] opcode, bit allocates);
    bit [45:0] line;
    bit [45:0] other;
    int        way;
    string     name;
    name = op_name(opcode);
    line = make_line(bank, set, 30'h0041_0000 + 30'(opcode));
    other = make_line(bank, set, 30'h0042_0000 + 30'(opcode));

    // Share the line between clusters 1 and 2
    send(0, OP_READ_SHARED, line, 8);
    wait_idle();
    send(0, OP_READ_SHARED, line, 16);
    wait_idle();
    expect_response(0, "second cluster reading the line", 1'b1, 16'h0002, 16'h0002, 8'h00);

    // Arm a double error on its way, which the next write of the way takes
    way = model_way(line);
    if (way < 0) begin
      fail($sformatf("bench: line %h not in the model", line));
      return;
    end
    config_write(REG_ERR_INJECT, 32'(bank) | 32'(way << 4) | 32'h100);
    wait_idle();
    send(1, OP_READ_SHARED, line, 24);
    wait_idle();
    expect_response(1, "third cluster reading the line", 1'b1, 16'h0006, 16'h0000, 8'h00);

    // The lookup that finds the error, then a miss of another line
    send(1, opcode, line, 32);
    wait_idle();
    expect_response(1, $sformatf("%s that finds a double error in bank %0d", name, bank), 1'b0, 16'hffff, 16'hffff,
                    8'h20);
    send(0, opcode, other, 40);
    wait_idle();
    expect_response(0, $sformatf("%s missing in a poisoned set of bank %0d", name, bank), 1'b0, 16'hffff, 16'hffff,
                    8'h20);
    send(1, OP_QUERY, other, 48);
    wait_idle();
    if (allocates) begin
      expect_response(1, $sformatf("query of the line that %s allocated in a poisoned set", name), 1'b1, 16'hffff,
                      16'hffff, 8'h00);
    end else begin
      expect_response(1, $sformatf("query of the line after %s allocated nothing", name), 1'b0, 16'hffff, 16'hffff,
                      8'h20);
    end
  endtask

  // Single and double tag errors through the injection register
  task automatic run_ecc();
    int        sets [$];
    bit [45:0] line [6];
    int        set;
    bit [31:0] all_ways_mask;
    bit [3:0]  opcodes [4];
    bit [7:0]  unsampled [4];
    all_ways_mask = 32'((longint'(1) << WAYS) - 1);
    lock_mode = LOCK_BANK;
    max_cycles = 30000;
    start_slice(1'b1);

    // Bank 3 keeps a single way
    config_write(REG_WAY_DISABLE3, all_ways_mask & ~32'h1);
    wait_idle();

    for (int b = 0; b < BANKS; b++) begin
      set = 8'h40 + b * 5;
      for (int i = 0; i < 6; i++) begin
        line[i] = make_line(b, set, ((i % 2) ? 30'h3fff_c000 : 30'h0000_0400) + 30'(b * 16 + i));
      end
      $display("[%s] cycle %0d: single error in bank %0d", test_name, cycle, b);

      // Single error: corrected, counted and scrubbed
      config_write(REG_ERR_INJECT, 32'(b));
      if (b % 2 == 0) begin
        send(0, OP_READ_SHARED, line[0], 8);
        wait_idle();
        send(1, OP_QUERY, line[0], 50);
        wait_idle();
        expect_response(1, "query of a line with a single error", 1'b1, 16'h0002, 16'h0002, 8'h10);
      end else begin
        // Read the injected word back to back, before it reaches the macro
        send(0, OP_READ_SHARED, line[0], 8);
        send(0, OP_QUERY, line[0], 50);
        send(0, OP_QUERY, line[0], 51);
        wait_idle();
      end
      send(1, OP_READ_SHARED, line[0], 16);
      wait_idle();
      expect_response(1, "read after the correction was written back", 1'b1, 16'h0002, 16'h0002, 8'h00);
      config_read(8'(REG_ERR_COUNT0 + b));
      wait_idle();
      expect_response(0, "error counters after a single error", 1'b0, 16'h0000, 16'h0001, 8'h00);

      // Double error: the lookup that finds it already answers for every cluster
      $display("[%s] cycle %0d: double error in bank %0d", test_name, cycle, b);
      config_write(REG_ERR_INJECT, 32'(b) | ((b == 3) ? 32'h100 : 32'h110));
      if (b % 2 == 0) begin
        send(0, OP_READ_SHARED, line[1], 24);
        wait_idle();
        send(1, OP_READ_SHARED, line[1], 32);
        wait_idle();
        expect_response(1, "lookup that finds a double error", 1'b0, 16'hffff, 16'hffff, 8'h20);
        send(0, OP_QUERY, line[2], 33);
        wait_idle();
      end else begin
        // Read the injected word back to back, then follow the lookup that
        // finds the error through the forwarding loop
        send(0, OP_READ_SHARED, line[1], 24);
        send(0, OP_READ_SHARED, line[1], 32);
        send(0, OP_QUERY, line[2], 33);
        wait_idle();
      end
      expect_response(0, "query of an absent line in a poisoned set", 1'b0, 16'hffff, 16'hffff, 8'h20);
      send(0, OP_READ_SHARED, line[3], 40);
      send(0, OP_INVALIDATE, line[4], 41);
      wait_idle();
      if (b != 3) begin
        send(1, OP_EVICT, line[0], 8);
        wait_idle();
      end
      config_read(8'(REG_ERR_COUNT0 + b));
      wait_idle();
      expect_response(0, "error counters after a double error", 1'b0, 16'h0001, 16'h0001, 8'h00);
    end

    // Read an injected word after every gap that the forwarding paths cover
    for (int gap = 0; gap < 7; gap++) begin
      for (int b = 0; b < BANKS; b++) begin
        set = 8'h60 + gap * 4 + b;
        line[0] = make_line(b, set, 30'h0000_0800 + 30'(gap));
        line[1] = make_line(b, set, 30'h3fff_f000 + 30'(gap));
        config_write(REG_ERR_INJECT, 32'(b) | ((gap % 2) ? 32'h100 : 32'h0));
        wait_idle();
        send(b % 2, OP_READ_SHARED, line[0], 8 * (gap + 1));
        wait_cycles(gap);
        send(b % 2, OP_QUERY, line[0], 1);
        send(b % 2, OP_READ_SHARED, line[1], 2);
        wait_idle();
      end
    end

    // Random traffic with injections now and then, answers held back at times
    sets = '{8'h1c, 8'h1d, 8'h7e, 8'h2f};
    make_pool(sets, WAYS + 4);
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 80;
    for (int n = 0; n < 16; n++) begin
      traffic_on[1] = 1'b1;
      traffic_on[0] = 1'b1;
      wait_cycles(150);
      traffic_on[0] = 1'b0;
      config_write(REG_ERR_INJECT, 32'(random_below(4)) | 32'(random_below(WAYS) << 4) | (chance(30) ? 32'h100 : 0));
      config_read(8'(REG_ERR_COUNT0 + random_below(4)));
    end
    stop_traffic();
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      config_read(8'(REG_ERR_COUNT0 + b));
    end
    wait_idle();

    // A poisoned way of each bank and way, with every way enabled again
    start_slice(1'b1);
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        check_poisoned_way(b, w);
      end
      $display("[%s] cycle %0d: bank %0d answered for a poisoned word in each way", test_name, cycle, b);
    end

    // Poisoned answers with the thresholds at their reset values. Bank 2 keeps
    // one way, so that its poisoned sets have no way left to allocate.
    reset_slice(8);
    config_write(REG_WAY_DISABLE2, all_ways_mask & ~32'h1);
    wait_idle();
    opcodes = '{OP_READ_SHARED, OP_READ_UNIQUE, OP_QUERY, OP_INVALIDATE};
    unsampled = '{8'h01, 8'h02, 8'h03, 8'h05};
    foreach (opcodes[i]) begin
      check_poisoned_answers(1, 8'hb0 + unsampled[i], opcodes[i], opcodes[i] == OP_READ_SHARED ||
                             opcodes[i] == OP_READ_UNIQUE);
      check_poisoned_answers(2, 8'hc0 + unsampled[i], opcodes[i], 1'b0);
    end
    $display("[%s] cycle %0d: poisoned answers gave presence ffff for every opcode", test_name, cycle);
  endtask

  // Address and opcode errors among exact traffic
  task automatic run_errors();
    lock_mode = LOCK_BANK;
    start_slice(1'b1);

    // Every refused opcode on both ports, and each high address bit alone
    for (int opcode = 5; opcode < 16; opcode++) begin
      send(1, 4'(opcode), make_line(1, 8'h20, 30'h77), 3);
      if (opcode < 15) begin
        send(0, 4'(opcode), make_line(2, 8'h20, 30'h78), 4);
      end
    end
    for (int bit_index = 40; bit_index < 46; bit_index++) begin
      for (int opcode = 0; opcode < 5; opcode++) begin
        send(bit_index % 2, 4'(opcode), make_line(opcode % 4, 8'h31, 30'h99) | (46'(1) << bit_index), 12);
      end
    end
    wait_idle();

    standard_pool(3 * WAYS);
    weight[CHOICE_ADDR_ERROR] = 12;
    weight[CHOICE_OPCODE_ERROR] = 12;
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 60;
    run_traffic(3000);
    wait_idle();
  endtask

  // Ways left enabled in the predictor run
  localparam int PREDICTED_WAYS = 4;
  localparam bit [15:0] PREDICTED_WAYS_MASK = 16'h000f;

  // Insertion that follows the predictor, before and after a clear
  task automatic run_pred_clear();
    bit [45:0] first;
    bit [45:0] second;
    bit [45:0] predicted;
    bit [11:0] sig;
    int        sets [$];
    bit [31:0] all_ways;
    all_ways = 32'((longint'(1) << WAYS) - 1);
    lock_mode = LOCK_BANK;
    max_cycles = 30000;
    start_slice(1'b1);

    // Keep four ways in every bank, so that the victim of a miss depends on the
    // insertion values of the few lines in its set
    for (int b = 0; b < BANKS; b++) begin
      config_write(8'(REG_WAY_DISABLE0 + b), all_ways & ~32'(PREDICTED_WAYS_MASK));
    end
    wait_idle();

    // Random bursts whose insertion follows the predictor. Every lookup of a
    // burst is taken within a few cycles, before any training event of the
    // burst can reach the predictor, so each reads the counters as they stood
    // when the burst began. Distant below 2 and near from 3 keep the insertion
    // value independent of the order of events that saturate a counter.
    config_write(REG_THRESHOLDS, 32'h0000_0032);
    wait_idle();
    sets = '{8'h14, 8'h10, 8'h54, 8'h15};
    make_shared_signature_pool(sets, 2 * PREDICTED_WAYS);
    core_span = 8;
    victim_pct = 10;
    weight[CHOICE_READ_SHARED] = 60;
    weight[CHOICE_READ_UNIQUE] = 5;
    weight[CHOICE_EVICT] = 12;
    weight[CHOICE_QUERY] = 20;
    weight[CHOICE_INVALIDATE] = 3;
    predict_from_snapshot = 1'b1;
    for (int burst = 0; burst < 200; burst++) begin
      wait_idle();
      wait_cycles(12);
      counter_snapshot = model.pred_model.counter;

      // Send each port's burst to one bank at times, so that lookups wait in
      // the bank queue while their prediction arrives
      if (burst % 3 == 0) begin
        bank_mask[0] = 4'(1 << (burst / 3 % 4));
        bank_mask[1] = 4'(1 << ((burst / 3 + 2) % 4));
      end else begin
        bank_mask[burst % 2] = 4'b0011;
        bank_mask[1 - burst % 2] = 4'b1100;
      end
      burst_start = cycle;
      run_traffic(4);
    end
    wait_idle();
    predict_from_snapshot = 1'b0;
    traffic_defaults();
    $display("[%s] cycle %0d: reads predicted near %0d, intermediate %0d, distant %0d", test_name, cycle,
             insert_count[1], insert_count[2], insert_count[3]);

    // Clear the trained counters
    config_write(REG_PRED_CLEAR, 32'h1);
    wait_idle();

    // Distant below 2, near from 3: a counter of 3 inserts at 1, the initial 1 at 3
    config_write(REG_THRESHOLDS, 32'h0000_0032);
    wait_idle();

    // Train one signature up twice through two sampled sets
    first = make_line(1, 8'h50, 30'h0003_0a5c);
    second = first ^ (46'(1) << 6) ^ (46'(1) << 18);
    sig = sf_slice_model::signature(first, 7'd3, OP_READ_SHARED);
    if (sf_slice_model::signature(second, 7'd3, OP_READ_SHARED) != sig) begin
      fail("bench: training lines do not share a signature");
    end
    send(0, OP_READ_SHARED, first, 3);
    wait_idle();
    send(0, OP_READ_SHARED, first, 100);
    wait_idle();
    wait_cycles(20);
    send(0, OP_READ_SHARED, second, 3);
    wait_idle();
    send(0, OP_READ_SHARED, second, 100);
    wait_idle();
    wait_cycles(20);
    if (model.pred_model.lookup(sig) != 3'd3) begin
      fail($sformatf("bench: signature %h trained to %0d, not 3", sig, model.pred_model.lookup(sig)));
    end

    // Predicted line inserted near: the other new line is the victim
    predicted = first ^ 46'd1;
    check_victim(predicted, 30'h0005_0000, 1'b0);
    check_queued_insertion(first);

    // After a clear the predicted line is inserted distant again and is the victim
    config_write(REG_PRED_CLEAR, 32'h1);
    wait_idle();
    predicted = first ^ 46'd2;
    check_victim(predicted, 30'h0006_0000, 1'b1);

    // A first re-reference right behind a sampler write trains once only
    for (int b = 0; b < BANKS; b++) begin
      check_rereference_behind_write(b);
    end
  endtask

  // Misses that wait in a bank queue behind the other port's traffic keep their
  // own insertion value, while the requests after them on their port read a
  // trained counter. The waiting misses are inserted distant into a full set,
  // so each one is the next victim, and a near value would move the victim.
  task automatic check_queued_insertion(bit [45:0] trained);
    bit [45:0] mates [$];
    bit [45:0] line;
    bit [7:0]  set;
    int        count;
    lock_mode = LOCK_SET;

    // Lines of the trained page outside bank 1 and the sets used so far
    for (int k = 0; k < 64; k++) begin
      line = {trained[45:6], 6'(k)};
      set = set_of(line);
      if (bank_of(line) != 1 && set != 8'h50 && set != 8'h51 && set != 8'h52 && line != trained) begin
        mates.push_back(line);
      end
    end

    // Fill one set of bank 1 for each port
    for (int w = 0; w < PREDICTED_WAYS; w++) begin
      send(0, OP_READ_SHARED, make_line(1, 8'h33, 30'h0021_0000 + 30'(w)), 9);
      send(1, OP_READ_SHARED, make_line(1, 8'h37, 30'h0022_0000 + 30'(w)), 17);
    end
    wait_idle();

    // Port 1 keeps bank 1 busy while port 0 alternates waiting misses and near lines
    count = (mates.size() < 24) ? mates.size() : 24;
    for (int n = 0; n < count; n++) begin
      send(1, OP_READ_SHARED, make_line(1, 8'h37, 30'h0022_0100 + 30'(n)), 17 + n % 8);
      send(1, OP_READ_SHARED, make_line(1, 8'h37, 30'h0022_0200 + 30'(n)), 25 + n % 8);
      send(0, OP_READ_SHARED, make_line(1, 8'h33, 30'h0021_0100 + 30'(n)), 9);
      send(0, OP_READ_SHARED, mates[n], 3);
    end
    wait_idle();
    $display("[%s] cycle %0d: %0d misses waited in bank 1's queue behind near lines of their port", test_name, cycle,
             count);
    lock_mode = LOCK_BANK;
  endtask

  // Re-reference a sampled line in the cycle after another lookup of its set
  // wrote the sampler row. The re-referenced bit must reach the sampler, so a
  // later hit trains nothing and the counter rises by one only. A neighbour
  // line of the same page then shows the counter through its insertion value.
  task automatic check_rereference_behind_write(int bank);
    bit [45:0] reused;
    bit [45:0] newcomer;
    bit [45:0] predicted;
    bit [45:0] first;
    bit [45:0] rival;
    bit [45:0] filler [2];
    bit [45:0] extra;
    bit [7:0]  set;
    bit [11:0] sig;
    config_write(REG_PRED_CLEAR, 32'h1);
    wait_idle();
    config_write(REG_THRESHOLDS, 32'h0000_0032);
    wait_idle();

    // Allocate the line, then re-reference it behind an allocation in its set
    set = 8'ha0 + 8'(bank * 16);
    reused = make_line(bank, set, 30'h0012_3400 + 30'(bank));
    newcomer = make_line(bank, set, 30'h0012_3500 + 30'(bank));
    sig = sf_slice_model::signature(reused, 7'd3, OP_READ_SHARED);
    send(0, OP_READ_SHARED, reused, 3);
    wait_idle();
    send(0, OP_READ_SHARED, newcomer, 9);
    send(0, OP_READ_SHARED, reused, 4);
    wait_idle();
    wait_cycles(20);

    // Hit again once every write has reached the macros
    send(0, OP_READ_SHARED, reused, 5);
    wait_idle();
    wait_cycles(20);
    if (model.pred_model.lookup(sig) != 3'd2) begin
      fail($sformatf("bench: signature %h trained to %0d, not 2", sig, model.pred_model.lookup(sig)));
    end

    // Set of the neighbour line: way 1 at 2, ways 2 and 3 promoted to 0, way 0 free
    predicted = reused ^ 46'd1;
    if (sf_slice_model::signature(predicted, 7'd3, OP_READ_SHARED) != sig) begin
      fail("bench: neighbour line has another signature");
    end
    first = make_line(bank_of(predicted), set_of(predicted), 30'h0013_0000);
    rival = make_line(bank_of(predicted), set_of(predicted), 30'h0013_0001);
    filler[0] = make_line(bank_of(predicted), set_of(predicted), 30'h0013_0002);
    filler[1] = make_line(bank_of(predicted), set_of(predicted), 30'h0013_0003);
    extra = make_line(bank_of(predicted), set_of(predicted), 30'h0013_0004);
    send(1, OP_READ_SHARED, first, 40);
    wait_idle();
    config_write(REG_THRESHOLDS, 32'h0000_00f0);
    wait_idle();
    send(1, OP_READ_SHARED, rival, 48);
    send(1, OP_READ_SHARED, filler[0], 56);
    send(1, OP_READ_SHARED, filler[1], 64);
    wait_idle();
    send(1, OP_READ_SHARED, filler[0], 72);
    send(1, OP_READ_SHARED, filler[1], 80);
    send(1, OP_EVICT, first, 40);
    wait_idle();
    config_write(REG_THRESHOLDS, 32'h0000_0032);
    wait_idle();

    // Counter 2 inserts the neighbour at 2, so aging makes it the victim ahead of way 1
    send(1, OP_READ_SHARED, predicted, 3);
    wait_idle();
    last_bi_addr = '0;
    send(1, OP_READ_SHARED, extra, 88);
    wait_idle();
    if (last_bi_addr != predicted) begin
      fail($sformatf("bank %0d: victim %h, expected the neighbour %h of a line re-referenced once", bank,
                     last_bi_addr, predicted));
    end else begin
      $display("[%s] cycle %0d: bank %0d trained once by a re-reference behind a sampler write", test_name, cycle,
               bank);
    end
  endtask

  // Fill the set of a predicted line so that the next miss picks a victim between
  // the predicted line (way 0) and a line inserted distant (way 1)
  task automatic check_victim(bit [45:0] predicted, bit [29:0] tag_base, bit expect_predicted);
    int        bank;
    bit [7:0]  set;
    bit [45:0] filler [$];
    bit [45:0] other;
    bit [45:0] extra;
    bank = bank_of(predicted);
    set = set_of(predicted);
    for (int w = 0; w < PREDICTED_WAYS; w++) begin
      filler.push_back(make_line(bank, set, tag_base + 30'(w)));
      send(w % 2, OP_READ_SHARED, filler[w], 40 + w % 16);
    end
    wait_idle();
    send(0, OP_EVICT, filler[0], 40);
    send(0, OP_EVICT, filler[1], 41);
    for (int w = 2; w < PREDICTED_WAYS; w++) begin
      send(w % 2, OP_READ_SHARED, filler[w], 56 + w % 8);
    end
    wait_idle();
    other = make_line(bank, set, tag_base + 30'h100);
    extra = make_line(bank, set, tag_base + 30'h101);
    send(0, OP_READ_SHARED, predicted, 3);
    wait_idle();
    send(0, OP_READ_SHARED, other, 90);
    wait_idle();
    last_bi_addr = '0;
    send(0, OP_READ_SHARED, extra, 91);
    wait_idle();
    if (last_bi_addr != (expect_predicted ? predicted : other)) begin
      fail($sformatf("victim %h, expected %h", last_bi_addr, expect_predicted ? predicted : other));
    end else begin
      $display("[%s] cycle %0d: victim %h chosen as the predictor state requires", test_name, cycle, last_bi_addr);
    end
  endtask

  // One bank takes a miss every other cycle, and its arbiter shares it evenly between the ports
  task automatic check_stream_rate(int cycles, string what);
    longint start_count [2];
    real    rate;
    real    share;
    start_count[0] = port_accepted[0];
    start_count[1] = port_accepted[1];
    wait_cycles(cycles);
    rate = real'(port_accepted[0] + port_accepted[1] - start_count[0] - start_count[1]) / real'(cycles);
    share = real'(port_accepted[0] - start_count[0]) / (rate * real'(cycles));
    $display("[%s] %s: %0.3f lookups a cycle, %0.2f of them from port 0", test_name, what, rate, share);
    if (rate < 0.45 || rate > 0.55) begin
      fail($sformatf("%s run at %0.3f a cycle, expected 0.5", what, rate));
    end
    if (share < 0.4 || share > 0.6) begin
      fail($sformatf("%s: port 0 had %0.2f of the lookups, expected an even share", what, share));
    end
  endtask

  // Alternate misses, which write their set's sampler row, with hits on a
  // re-referenced line of the same set, which write nothing. Each miss evicts
  // the one way left at 3, so the hit line keeps its way. The bank then takes
  // two lookups in three slots, whichever way the hit line is in, and a rate of
  // one in two cycles would mean that the hits took write slots too.
  task automatic check_hits_behind_writes(int bank);
    bit [45:0] resident [WAYS];
    bit [45:0] line;
    real       rate;
    real       slowest;
    int        slowest_way;
    int        churn_way;
    longint    start_count;
    bit [7:0]  set;
    set = 8'he8;
    slowest = 1.0;
    slowest_way = -1;

    // Fill the set, then re-reference every way but the last, which takes the misses first
    for (int w = 0; w < WAYS; w++) begin
      resident[w] = make_line(bank, set, 30'h0030_0000 + 30'(w));
      send(0, OP_READ_SHARED, resident[w], 8 * w);
    end
    wait_idle();
    for (int w = 0; w < WAYS - 1; w++) begin
      send(0, OP_READ_SHARED, resident[w], 8 * w + 1);
    end
    wait_idle();

    for (int phase = 0; phase < 2; phase++) begin
      // Move the misses to way 0 for the second phase, and re-reference the line left in the last way
      if (phase == 1) begin
        send(0, OP_INVALIDATE, resident[0], 2);
        send(0, OP_READ_SHARED, line, 8 * (WAYS - 1) + 1);
        resident[WAYS - 1] = line;
        wait_idle();
      end
      churn_way = (phase == 0) ? WAYS - 1 : 0;
      for (int w = 0; w < WAYS; w++) begin
        if (w == churn_way) begin
          continue;
        end
        for (int n = 0; n < 24; n++) begin
          line = make_line(bank, set, 30'h0031_0000 + 30'(phase * 4096 + w * 64 + n));
          send(0, OP_READ_SHARED, line, 8 * (WAYS - 1) + n % 8);
          send(0, OP_READ_SHARED, resident[w], 8 * w + 1);
        end
        wait_cycles(16);
        start_count = port_accepted[0];
        wait_cycles(30);
        rate = real'(port_accepted[0] - start_count) / 30.0;
        if (rate < slowest) begin
          slowest = rate;
          slowest_way = w;
        end
        wait_idle();
      end
    end
    $display("[%s] bank %0d: misses alternating with hits that write nothing, slowest %0.3f lookups a cycle (way %0d)",
             test_name, bank, slowest, slowest_way);
    if (slowest < 0.52) begin
      fail($sformatf("bank %0d: misses alternating with hits on way %0d run at %0.3f a cycle, as if every lookup wrote",
                     bank, slowest_way, slowest));
    end
  endtask

  // Misses streamed into one bank from both ports
  task automatic run_single_bank();
    longint    start_count;
    real       rate;
    bit [45:0] lines [2][$];
    lock_mode = LOCK_SET;
    start_slice(1'b1);

    // Fresh lines in sets that are not sampled, so every miss writes one way
    traffic_mode = TRAFFIC_FRESH;
    for (int s = 0; s < 8; s++) begin
      fresh_sets[0].push_back(8 * s + 1);
      fresh_sets[1].push_back(8 * s + 5);
    end
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(600);
    check_stream_rate(1000, "misses to bank 0 from both ports");

    // One set for each port, back to back, in bank 1
    fresh_sets[0].delete();
    fresh_sets[1].delete();
    fresh_sets[0].push_back(256 + 8'h22);
    fresh_sets[1].push_back(256 + 8'h27);
    wait_cycles(200);
    check_stream_rate(600, "misses to one set of bank 1 for each port");
    stop_traffic();
    wait_idle();

    // Misses that wait in a bank queue keep their own insertion value: with
    // every insertion near, a queued miss inserted distant would become the
    // next victim
    config_write(REG_THRESHOLDS, 32'h0000_0000);
    wait_idle();
    for (int first = 0; first < 2; first++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int n = 0; n < WAYS + 6; n++) begin
          send((n < WAYS / 2) ? first : 1 - first, OP_READ_SHARED,
               make_line(b, 8'h41 + 8 * first + 4 * b, 30'h0010_0000 + 30'(n)), 16 + n % 16);
        end
      end
      wait_idle();
    end
    config_write(REG_THRESHOLDS, 32'h0000_00f8);
    wait_idle();

    // Hits that change nothing write nothing, so one bank takes one a cycle,
    // also in a sampled set once every line has been re-referenced
    for (int n = 0; n < WAYS; n++) begin
      send(0, OP_READ_SHARED, make_line(2, 8'h30, 30'h000f_0000 + 30'(n)), 8);
    end
    wait_idle();
    for (int n = 0; n < WAYS; n++) begin
      send(0, OP_READ_UNIQUE, make_line(2, 8'h30, 30'h000f_0000 + 30'(n)), 8);
    end
    wait_idle();
    for (int n = 0; n < 400; n++) begin
      send(0, OP_READ_UNIQUE, make_line(2, 8'h30, 30'h000f_0000 + 30'(n % WAYS)), 8);
    end
    wait_cycles(50);
    start_count = port_accepted[0];
    wait_cycles(300);
    rate = real'(port_accepted[0] - start_count) / 300.0;
    $display("[%s] hits that change nothing: %0.3f lookups a cycle", test_name, rate);
    if (rate < 0.75) begin
      fail($sformatf("hits that change nothing run at %0.3f a cycle, as if each took a write slot", rate));
    end
    wait_idle();

    // READ_SHARED hits alone from port 0, eight lines in two sets of bank 3
    for (int i = 0; i < 8; i++) begin
      lines[0].push_back(make_line(3, 8'h35 + 8'(i / 4), 30'h0046_0000 + 30'(i)));
    end
    check_read_shared_hits(lines, 800, 0.99, "READ_SHARED hits from port 0 in bank 3");

    // Hits that change nothing right behind a sampler write still take no slot
    for (int b = 0; b < BANKS; b++) begin
      check_hits_behind_writes(b);
    end

    // Mixed operations on a few sets of bank 2, sampled ones included
    traffic_mode = TRAFFIC_POOL;
    standard_pool(3 * WAYS);
    bank_mask[0] = 4'h4;
    bank_mask[1] = 4'h4;
    rsp_ready_pct[0] = 60;
    rsp_ready_pct[1] = 90;
    run_traffic(1500);
    wait_idle();
  endtask

  // Directed cases from the case files, then mixed random traffic
  // A line that one cluster holds alone turns shared when another cluster reads it,
  // in every way of a set, with each way's entry read from its macro. Each cluster
  // holds one way, and the queries then see every entry shared.
  task automatic check_shared_in_every_way(int bank);
    bit [45:0] line [WAYS];
    int        holder;
    for (int w = 0; w < WAYS; w++) begin
      line[w] = make_line(bank, 8'h7a, 30'h0021_0000 + 30'(w));
      holder = (w + 15) % 16;
      send(0, OP_READ_SHARED, line[w], 8 * holder + 1);
    end
    wait_idle();
    wait_cycles(20);
    for (int w = 0; w < WAYS; w++) begin
      holder = (w + 15) % 16;
      send(1, OP_READ_SHARED, line[w], 8 * ((holder + 1) % 16) + 2);
    end
    wait_idle();
    for (int w = 0; w < WAYS; w++) begin
      send(0, OP_QUERY, line[w], 4);
    end
    wait_idle();
    $display("[%s] cycle %0d: bank %0d shared a line in each of its %0d ways", test_name, cycle, bank, WAYS);
  endtask

  task automatic run_directed();
    bit [31:0] thresholds [3];
    lock_mode = LOCK_BANK;
    max_cycles = 30000;
    start_slice(1'b1);
    run_case_files();

    // Bank 3 keeps two ways after the case files
    for (int b = 0; b < BANKS - 1; b++) begin
      check_shared_in_every_way(b);
    end
    standard_pool(3 * WAYS);
    rsp_ready_pct[0] = 75;
    rsp_ready_pct[1] = 75;
    credit_delay_min = 1;
    credit_delay_max = 40;
    drop_pct = 50;
    victim_pct = 20;

    // Insert near, intermediate and distant in turn, all independent of the predictor
    thresholds = '{32'h0000_0000, 32'h0000_00f0, 32'h0000_00f8};
    traffic_on[1] = 1'b1;
    for (int n = 0; n < 6; n++) begin
      traffic_on[0] = 1'b1;
      wait_cycles(500);
      traffic_on[0] = 1'b0;
      config_write(REG_THRESHOLDS, thresholds[n % 3]);
    end
    stop_traffic();
    wait_idle(8000);
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "latency": run_latency();
      "reset": begin
        run_reset();
        run_reset_offers();
      end
      "config": run_config();
      "config_drain": run_config_drain();
      "credits": run_credits();
      "ecc": run_ecc();
      "errors": run_errors();
      "pred_clear": run_pred_clear();
      "single_bank": run_single_bank();
      "directed": run_directed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask
