// Bank testbench runs

  // Default traffic mix
  function traffic_t default_traffic(int lookups);
    traffic_t traffic;
    traffic.lookups = lookups;
    traffic.idle_percent = 10;
    traffic.same_set_percent = 50;
    traffic.victim_percent = 8;
    traffic.weight_read_shared = 35;
    traffic.weight_read_unique = 15;
    traffic.weight_evict = 20;
    traffic.weight_query = 15;
    traffic.weight_invalidate = 15;
    traffic.cluster_count = 16;
    traffic.rrpv_min = 1;
    traffic.rrpv_max = 3;
    traffic.fresh_tags = 1'b0;
    return traffic;
  endfunction

  // Choose the sets and tags of a phase
  function void make_pool(int set_count, int tag_count, int sampled_count = -1);
    bit [7:0]  set;
    bit [29:0] tag;
    bit        taken;
    int        sampled;
    pool_set.delete();
    for (int s = 0; s < 256; s++) begin
      pool_tag[s].delete();
    end
    sampled = 0;
    while (pool_set.size() < set_count) begin
      set = 8'(random_word());
      taken = 1'b0;
      foreach (pool_set[i]) begin
        taken |= (pool_set[i] == set);
      end
      if (sampled_count >= 0) begin
        if (set[1:0] == model.sample_select && sampled >= sampled_count) begin
          taken = 1'b1;
        end
        if (set[1:0] != model.sample_select && pool_set.size() - sampled >= set_count - sampled_count) begin
          taken = 1'b1;
        end
      end
      if (!taken) begin
        pool_set.push_back(set);
        sampled += (set[1:0] == model.sample_select);
      end
    end
    foreach (pool_set[i]) begin
      while (pool_tag[pool_set[i]].size() < tag_count) begin
        tag = 30'(random_word());
        taken = 1'b0;
        foreach (pool_tag[pool_set[i]][j]) begin
          taken |= (pool_tag[pool_set[i]][j] == tag);
        end
        if (!taken) begin
          pool_tag[pool_set[i]].push_back(tag);
        end
      end
    end

    // Map the bench's clusters onto random cluster numbers
    for (int c = 15; c > 0; c--) begin
      int       other;
      bit [3:0] swap;
      other = random_range(c, 0);
      swap = cluster_map[c];
      cluster_map[c] = cluster_map[other];
      cluster_map[other] = swap;
    end
  endfunction

  function bit [29:0] fresh_tag();
    fresh_tag_next = fresh_tag_next + 30'h0001_2345;
    return fresh_tag_next;
  endfunction

  function bit [2:0] pick_op(traffic_t traffic);
    int total;
    int roll;
    total = traffic.weight_read_shared + traffic.weight_read_unique + traffic.weight_evict +
            traffic.weight_query + traffic.weight_invalidate;
    roll = random_range(total - 1, 0);
    if (roll < traffic.weight_read_shared) begin
      return BOP_READ_SHARED;
    end
    roll -= traffic.weight_read_shared;
    if (roll < traffic.weight_read_unique) begin
      return BOP_READ_UNIQUE;
    end
    roll -= traffic.weight_read_unique;
    if (roll < traffic.weight_evict) begin
      return BOP_EVICT;
    end
    roll -= traffic.weight_evict;
    if (roll < traffic.weight_query) begin
      return BOP_QUERY;
    end
    return BOP_INVALIDATE;
  endfunction

  function bit set_is_quiet(bit [7:0] set);
    return quiet_until[set] > cycle_count;
  endfunction

  // Draw one request of the traffic mix, or nothing when every choice is quiet
  function bit random_request(traffic_t traffic, output request_t request);
    int        age;
    int        pick;
    bit [7:0]  set;
    bit        found;

    request = '{default: 0};
    request.op = pick_op(traffic);
    request.cluster = cluster_map[random_range(traffic.cluster_count - 1, 0)];
    request.sig = 12'(random_word());
    request.rrpv = 2'(random_range(traffic.rrpv_max, traffic.rrpv_min));

    // Re-request a pending victim
    if (percent(traffic.victim_percent) && model.victim_count() > 0) begin
      pick = random_range(model.victim_count() - 1, 0);
      request.set = model.victim_set[pick];
      request.tag = model.victim_tag[pick];
      return !set_is_quiet(request.set);
    end

    // Follow a recent request to its set after a chosen gap
    found = 1'b0;
    if (percent(traffic.same_set_percent)) begin
      age = random_range(MAX_GAP, 0);
      if (issued_ring[slot(cycle_count - age)]) begin
        set = issued_request_ring[slot(cycle_count - age)].set;
        found = pool_tag[set].size() > 0 && !set_is_quiet(set);
      end
    end
    for (int tries = 0; tries < 4 && !found; tries++) begin
      set = pool_set[random_range(pool_set.size() - 1, 0)];
      found = !set_is_quiet(set);
    end
    if (!found) begin
      return 1'b0;
    end
    request.set = set;
    if (traffic.fresh_tags && is_allocating(request.op)) begin
      request.tag = fresh_tag();
    end else if (traffic.fresh_tags) begin
      request.tag = valid_tag_or_fresh(set);
    end else begin
      request.tag = pool_tag[set][random_range(pool_tag[set].size() - 1, 0)];
    end
    return 1'b1;
  endfunction

  // Tag of a line the model holds in the set, else a new one
  function bit [29:0] valid_tag_or_fresh(bit [7:0] set);
    int ways [$];
    for (int w = 0; w < WAYS; w++) begin
      if (model.entry_valid(set, w)) begin
        ways.push_back(w);
      end
    end
    if (ways.size() == 0) begin
      return fresh_tag();
    end
    return model.entry_tag[set][ways[random_range(ways.size() - 1, 0)]];
  endfunction

  // Run a number of lookups of a traffic mix
  task run_traffic(traffic_t traffic);
    request_t request;
    bit       ok;
    bit       issued;
    int       done;
    done = 0;
    while (done < traffic.lookups) begin
      if (percent(traffic.idle_percent)) begin
        idle(1);
      end else begin
        ok = random_request(traffic, request);
        cycle(ok, request, issued);
        done += issued;
      end
    end
  endtask

  // Query every line that the model holds in the pool's sets
  task audit(bit all_sets = 1'b0);
    request_t request;
    int       count;
    count = 0;
    drain();
    for (int s = 0; s < 256; s++) begin
      bit in_pool;
      in_pool = all_sets;
      foreach (pool_set[i]) begin
        in_pool |= (pool_set[i] == s);
      end
      if (!in_pool) begin
        continue;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (model.entry_valid(s, w)) begin
          request = '{default: 0};
          request.op = BOP_QUERY;
          request.cluster = 4'(random_word());
          request.set = 8'(s);
          request.tag = model.entry_tag[s][w];
          request.sig = 12'(random_word());
          send(request);
          count++;
        end
      end
    end
    drain();
    $display("cycle %0d: audit queried %0d lines", cycle_count, count);
  endtask

  function request_t make_request(bit [2:0] op, bit [3:0] cluster, bit [7:0] set, bit [29:0] tag,
                                            bit [1:0] rrpv = 2'd2, bit [11:0] sig = 12'h000);
    request_t request;
    request.op = op;
    request.cluster = cluster;
    request.set = set;
    request.tag = tag;
    request.sig = sig;
    request.rrpv = rrpv;
    return request;
  endfunction

  // Arm a tag error injection while the bank is idle, as a configuration write does
  task inject(int way, bit double_error);
    drain();
    inject_request = 1'b1;
    inject_request_way = way;
    inject_request_double = double_error;
    last_injected_set = -1;
    idle(1);
    $display("cycle %0d: %s error armed on way %0d", cycle_count, double_error ? "double" : "single", way);
  endtask

  // Run traffic until the armed injection lands in a written word
  task traffic_until_injected(traffic_t traffic);
    traffic_t step;
    int       rounds;
    step = traffic;
    step.lookups = 1;
    rounds = 0;
    while (last_injected_set < 0) begin
      run_traffic(step);
      rounds++;
      if (rounds > 5000) begin
        fail("armed injection never reached a tag write");
      end
    end
  endtask

  // Let the injected set rest for the chosen time, then look it up with close followers,
  // half of the time starting with the line whose word took the error
  task detect_burst(traffic_t traffic, int followers);
    request_t  request;
    traffic_t  step;
    bit [7:0]  set;
    bit [29:0] tag;
    set = 8'(last_injected_set);
    step = traffic;
    step.lookups = 1;
    while (set_is_quiet(set)) begin
      if (percent(50)) begin
        idle(1);
      end else begin
        run_traffic(step);
      end
    end
    for (int i = 0; i <= followers; i++) begin
      tag = pool_tag[set].size() > 0 ? pool_tag[set][random_range(pool_tag[set].size() - 1, 0)] : valid_tag_or_fresh(set);
      if (i == 0 && percent(50)) begin
        tag = last_injected_tag;
      end
      request = make_request(pick_op(traffic), cluster_map[random_range(3, 0)], set, tag,
                             2'(random_range(3, 1)), 12'(random_word()));
      if (i > 0) begin
        idle(random_range(3, 0));
      end
      send(request);
      if (i == 0) begin
        $display("cycle %0d: detecting lookup of set %0d: hit %b status %h snoop %h", cycle_count, set,
                 last_result.hit, last_result.status, last_result.snoop);
      end
    end
  endtask

  // Mixed traffic with many same-set collisions
  task test_random();
    traffic_t traffic;
    credit_delay_min = 4;
    credit_delay_max = 24;
    reset_bank(4, 16'h0000, 2'(random_word()));
    make_pool(12, 24);
    traffic = default_traffic(8000);
    run_traffic(traffic);
    audit();

    // Fewer clusters, so more lines are shared and hit
    make_pool(10, 20);
    traffic = default_traffic(8000);
    traffic.cluster_count = 4;
    traffic.idle_percent = 5;
    run_traffic(traffic);
    audit();
    for (int g = 0; g <= MAX_GAP; g++) begin
      require(gap_count[g] > 0, $sformatf("no same-set gap of %0d cycles", g));
    end
  endtask

  // Same-set collisions at every gap from 0 to 8 cycles
  task test_collide();
    traffic_t traffic;
    credit_delay_min = 4;
    credit_delay_max = 12;
    reset_bank(4, 16'h0000, 2'(random_word()));
    make_pool(3, 20, 2);
    traffic = default_traffic(10000);
    traffic.same_set_percent = 85;
    traffic.idle_percent = 4;
    traffic.cluster_count = 5;
    traffic.victim_percent = 12;
    run_traffic(traffic);
    audit();
    for (int g = 0; g <= MAX_GAP; g++) begin
      require(gap_count[g] >= 100, $sformatf("only %0d same-set gaps of %0d cycles", gap_count[g], g));
    end
  endtask

  // Back-to-back misses at full rate, to one set and to many
  task test_misses();
    traffic_t traffic;
    longint   start_cycle;
    longint   start_lookups;
    int       peak_before;
    credit_delay_min = 2;
    credit_delay_max = 6;
    reset_bank(4, 16'h0000, 2'(random_word()));

    // Stream misses into one set
    make_pool(1, 1);
    traffic = default_traffic(2000);
    traffic.idle_percent = 0;
    traffic.same_set_percent = 0;
    traffic.victim_percent = 0;
    traffic.weight_evict = 0;
    traffic.weight_query = 0;
    traffic.weight_invalidate = 0;
    traffic.fresh_tags = 1'b1;
    start_cycle = cycle_count;
    start_lookups = lookup_count;
    run_traffic(traffic);
    $display("misses to one set: %0d lookups in %0d cycles, %0.3f a cycle, owed write slots peak %0d",
             lookup_count - start_lookups, cycle_count - start_cycle,
             real'(lookup_count - start_lookups) / real'(cycle_count - start_cycle), owed_peak);
    require(blocked_cycles > 0, "write slots never held an issue back");
    audit();

    // Stream misses over every set, filling the bank
    pool_set.delete();
    for (int s = 0; s < 256; s++) begin
      pool_set.push_back(8'(s));
    end
    traffic.lookups = 6000;
    start_cycle = cycle_count;
    start_lookups = lookup_count;
    run_traffic(traffic);
    $display("misses to every set: %0d lookups in %0d cycles, %0.3f a cycle",
             lookup_count - start_lookups, cycle_count - start_cycle,
             real'(lookup_count - start_lookups) / real'(cycle_count - start_cycle));

    // Interleave misses with hits that write nothing
    traffic.weight_query = 60;
    traffic.lookups = 3000;
    run_traffic(traffic);
    audit(1'b1);
  endtask

  // Hits promote a line to RRPV 0, so aging does not evict it
  task test_promotion();
    traffic_t  traffic;
    bit [7:0]  set;
    bit [29:0] tags [16];
    bit [29:0] kept;
    longint    start_cycle;
    longint    start_lookups;
    longint    start_writes;
    credit_delay_min = 4;
    credit_delay_max = 10;
    reset_bank(4, 16'h0000, 2'd0);

    // Fill one unsampled set at insertion value 2
    set = 8'((random_range(63, 0) << 2) | 1);
    for (int w = 0; w < WAYS; w++) begin
      tags[w] = fresh_tag();
      send(make_request(BOP_READ_SHARED, 4'(w), set, tags[w], 2'd2));
      require(model.last_lookup_way() == w, "fill went to an unexpected way");
    end

    // Three hits by the present cluster write nothing but the RRPV
    kept = tags[5];
    for (int i = 0; i < 3; i++) begin
      send(make_request(BOP_READ_SHARED, 4'd5, set, kept, 2'd2));
      require(last_result.hit && !last_result.writes, "repeat hit was expected to write no tag");
      idle(i);
    end
    require(model.rrpv(set, 5) == 2'd0, "model did not promote the hit line");

    // Misses age the set and evict every other line before the promoted one
    for (int i = 0; i < WAYS - 1; i++) begin
      send(make_request(BOP_READ_SHARED, 4'd9, set, fresh_tag(), 2'd2));
      require(last_result.bi_valid && last_result.bi_tag != kept, "promoted line was chosen as victim");
    end
    require(model.entry_tag[set][5] == kept && model.entry_valid(set, 5), "promoted line left the set");
    send(make_request(BOP_QUERY, 4'd0, set, kept));
    require(last_result.hit, "promoted line no longer hits");

    // Promotion under random same-set traffic
    make_pool(2, 20, 1);
    traffic = default_traffic(5000);
    traffic.weight_read_shared = 50;
    traffic.weight_read_unique = 20;
    traffic.weight_evict = 10;
    traffic.weight_query = 15;
    traffic.weight_invalidate = 5;
    traffic.cluster_count = 3;
    traffic.same_set_percent = 70;
    run_traffic(traffic);
    audit();

    // Repeat reads by a sole owner write nothing and run at one lookup a cycle
    drain();
    start_cycle = cycle_count;
    start_lookups = lookup_count;
    start_writes = write_count;
    for (int pass = 0; pass < 4; pass++) begin
      foreach (pool_set[i]) begin
        if (pool_set[i][1:0] == model.sample_select) begin
          continue;
        end
        for (int w = 0; w < WAYS; w++) begin
          bit [15:0] presence;
          presence = model.entry_presence[pool_set[i]][w];
          if (model.entry_state[pool_set[i]][w] == STATE_EXCLUSIVE && $countones(presence) == 1) begin
            for (int c = 0; c < 16; c++) begin
              if (presence[c]) begin
                send(make_request(BOP_READ_SHARED, 4'(c), pool_set[i], model.entry_tag[pool_set[i]][w]));
              end
            end
          end
          send(make_request(BOP_QUERY, 4'(random_word()), pool_set[i], model.entry_tag[pool_set[i]][w]));
        end
      end
    end
    $display("lookups that write nothing: %0d in %0d cycles", lookup_count - start_lookups, cycle_count - start_cycle);
    require(write_count == start_writes, "a lookup that writes nothing was expected to queue a write");
    require(cycle_count - start_cycle <= lookup_count - start_lookups + 1, "lookups that write nothing were held back");
  endtask

  // Count the victim entries that hold a line
  function int pending_copies(bit [7:0] set, bit [29:0] tag);
    int count;
    count = 0;
    for (int i = 0; i < model.victim_count(); i++) begin
      count += (model.victim_set[i] == set && model.victim_tag[i] == tag);
    end
    return count;
  endfunction

  // Find a set that the model holds nothing in
  function bit [7:0] empty_set();
    bit [7:0] set;
    bit       used;
    for (int tries = 0; tries < 1000; tries++) begin
      set = 8'(random_word());
      used = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        used |= (model.entry_state[set][w] != STATE_INVALID);
      end
      foreach (pool_set[i]) begin
        used |= (pool_set[i] == set);
      end
      if (!used) begin
        return set;
      end
    end
    fail("no empty set left");
    return 8'd0;
  endfunction

  task release_all();
    withhold = 1'b0;
    while (held > 0 || reserved > 0) begin
      idle(1);
    end
  endtask

  // Pending victims answer with their presence until released
  task test_victims();
    traffic_t  traffic;
    request_t  request;
    bit [7:0]  set;
    bit [29:0] lines [16];
    bit [15:0] first_presence;
    int        copies_seen;
    credit_delay_min = 6;
    credit_delay_max = 20;
    reset_bank(4, 16'h0000, 2'(random_word()));
    make_pool(4, 20);

    // Fill the sets
    traffic = default_traffic(300);
    traffic.weight_evict = 0;
    traffic.weight_invalidate = 0;
    traffic.weight_query = 0;
    traffic.fresh_tags = 1'b1;
    traffic.victim_percent = 0;
    traffic.same_set_percent = 0;
    run_traffic(traffic);
    release_all();

    // Hold eight victims, then re-request each with every operation that needs no reservation
    withhold = 1'b1;
    while (model.victim_count() < VICTIM_DEPTH) begin
      set = pool_set[random_range(pool_set.size() - 1, 0)];
      send(make_request(BOP_READ_SHARED, cluster_map[random_range(15, 0)], set, fresh_tag()));
    end
    drain();
    for (int i = 0; i < model.victim_count(); i++) begin
      bit [2:0] ops [3];
      ops[0] = BOP_QUERY;
      ops[1] = BOP_EVICT;
      ops[2] = BOP_INVALIDATE;
      foreach (ops[k]) begin
        request = make_request(ops[k], cluster_map[random_range(15, 0)], model.victim_set[i], model.victim_tag[i],
                               2'(random_range(3, 1)), 12'(random_word()));
        send(request);
        require(last_result.presence != 16'h0, "pending victim answered with no presence");
        idle(random_range(2, 0));
      end
    end

    // With the victim buffer full an allocating request must wait for a credit
    request = make_request(BOP_READ_UNIQUE, cluster_map[0], model.victim_set[0], model.victim_tag[0]);
    for (int i = 0; i < 20; i++) begin
      bit issued;
      cycle(1'b1, request, issued);
      require(!issued, "allocating request issued with every victim slot taken");
    end

    // Release a few, then re-request the remaining victims with allocating reads
    withhold = 1'b0;
    while (held > VICTIM_DEPTH - 3) begin
      idle(1);
    end
    withhold = 1'b1;
    drain();
    for (int i = model.victim_count() - 1; i >= 0 && held + reserved < VICTIM_DEPTH; i--) begin
      send(make_request(i % 2 ? BOP_READ_UNIQUE : BOP_READ_SHARED, cluster_map[random_range(15, 0)],
                        model.victim_set[i], model.victim_tag[i], 2'(random_range(3, 1)), 12'(random_word())));
      require(!last_result.hit && last_result.presence != 16'h0, "allocating re-request missed its pending victim");
    end
    release_all();

    // Evict a line twice while its first back-invalidation is pending, at every gap
    copies_seen = 0;
    for (int gap = 0; gap <= MAX_GAP; gap++) begin
      release_all();
      set = empty_set();
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = fresh_tag();
        send(make_request(BOP_READ_SHARED, 4'(w), set, lines[w], 2'd1));
      end
      withhold = 1'b1;
      send(make_request(BOP_READ_SHARED, cluster_map[0], set, fresh_tag(), 2'd1));
      require(last_result.bi_valid && last_result.bi_tag == lines[0], "first miss did not evict way 0");
      first_presence = last_result.bi_presence;
      idle(gap);
      send(make_request(gap % 2 ? BOP_READ_UNIQUE : BOP_READ_SHARED, cluster_map[1], set, lines[0], 2'd3));
      require(last_result.presence == first_presence, "re-request did not see its pending victim");
      idle(gap);
      send(make_request(BOP_READ_SHARED, cluster_map[2], set, fresh_tag(), 2'd1));
      require(last_result.bi_valid && last_result.bi_tag == lines[0], "re-requested line was not evicted again");
      idle(gap);
      send(make_request(BOP_QUERY, cluster_map[3], set, lines[0]));
      copies_seen += (pending_copies(set, lines[0]) == 2);
    end
    require(copies_seen == MAX_GAP + 1, "a line was not pending twice");

    // Random traffic with long stretches of withheld credits
    release_all();
    make_pool(6, 20);
    traffic = default_traffic(400);
    traffic.victim_percent = 30;
    for (int stretch = 0; stretch < 16; stretch++) begin
      withhold = stretch % 2 == 0;
      run_traffic(traffic);
    end
    require(pending_answers > 100, $sformatf("only %0d answers with a pending victim", pending_answers));
    require(reservation_stalls > 0, "victim reservations never held an allocation back");
    withhold = 1'b0;
    audit();
  endtask

  // Single and double tag errors, their counters, status and snoop targets
  task test_errors();
    traffic_t traffic;
    bit [7:0] set;
    credit_delay_min = 4;
    credit_delay_max = 16;
    reset_bank(4, 16'h0000, 2'(random_word()));
    make_pool(8, 20);
    traffic = default_traffic(1500);
    traffic.cluster_count = 4;
    run_traffic(traffic);

    // Single errors on every way, each found after a rest of 0 to 10 cycles, while the
    // injected word still sits in the forwarding history, and a few after longer rests;
    // lookups see an injected word as if it had been written at once
    for (int i = 0; i < 11 * WAYS; i++) begin
      quiet_cycles = i / WAYS;
      inject(i % WAYS, 1'b0);
      traffic_until_injected(traffic);
      detect_burst(traffic, random_range(3, 1));
    end
    for (int i = 0; i < 8; i++) begin
      quiet_cycles = random_range(40, 11);
      inject(random_range(WAYS - 1, 0), 1'b0);
      traffic_until_injected(traffic);
      detect_burst(traffic, random_range(3, 1));
    end
    require(corrected_answers >= WAYS, $sformatf("only %0d lookups corrected an error", corrected_answers));

    // Double errors poison ways
    for (int i = 0; i < 3 * WAYS; i++) begin
      quiet_cycles = (i < 2 * WAYS) ? random_range(10, 0) : random_range(40, 11);
      inject(i % WAYS, 1'b1);
      traffic_until_injected(traffic);
      detect_burst(traffic, random_range(3, 1));
    end
    run_traffic(traffic);
    require(poisoned_answers >= 20, $sformatf("only %0d poisoned-set answers", poisoned_answers));

    // Poison every way of one set, so an allocating miss finds no way
    drain();
    set = empty_set();
    for (int w = 0; w < WAYS; w++) begin
      inject(w, 1'b1);
      while (last_injected_set < 0) begin
        send(make_request(BOP_READ_SHARED, cluster_map[0], set, fresh_tag()));
      end
      require(last_injected_set == set, "injection landed outside the chosen set");
      idle(random_range(40, 0));
      send(make_request(BOP_QUERY, cluster_map[1], set, fresh_tag()));
      require(last_result.status[ST_BIT_POISONED] && last_result.snoop == 16'hffff, "poisoned set not reported");
    end
    send(make_request(BOP_READ_UNIQUE, cluster_map[2], set, fresh_tag()));
    require(!last_result.writes && last_result.snoop == 16'hffff, "miss in a fully poisoned set");
    send(make_request(BOP_EVICT, cluster_map[2], set, fresh_tag()));

    // Random traffic with injections now and then, with no rest
    quiet_cycles = 0;
    for (int i = 0; i < 6; i++) begin
      inject(random_range(WAYS - 1, 0), 1'(random_word()));
      traffic.lookups = 400;
      run_traffic(traffic);
    end
    audit();
  endtask

  // Disabled ways are never matched, filled or aged
  task test_way_disable();
    traffic_t  traffic;
    bit [15:0] masks [5];
    masks[0] = 16'hffc0;
    masks[1] = 16'h7fff;
    masks[2] = 16'h5555;
    masks[3] = 16'h0ff0;
    masks[4] = 16'(random_word()) & 16'hfffe;
    for (int m = 0; m < 5; m++) begin
      credit_delay_min = 4;
      credit_delay_max = 16;
      reset_bank(random_range(6, 1), masks[m], 2'(random_word()));
      make_pool(6, 14);
      traffic = default_traffic(1500);
      traffic.cluster_count = 6;
      run_traffic(traffic);
      if (m == 0) begin
        quiet_cycles = random_range(40, 0);
        inject(0, 1'b0);
        traffic_until_injected(traffic);
        detect_burst(traffic, 1);
        inject(5, 1'b1);
        traffic_until_injected(traffic);
        detect_burst(traffic, 1);
        traffic.lookups = 500;
        run_traffic(traffic);
      end
      audit();
    end
  endtask

  // Training events on re-reference and on eviction of sampled lines
  task test_sampler();
    traffic_t  traffic;
    bit [29:0] lines [6];
    bit [11:0] sigs [6];
    bit [7:0]  set;
    bit [29:0] first;
    bit [29:0] second;
    bit [11:0] first_sig;
    for (int select = 0; select < 4; select++) begin
      credit_delay_min = 4;
      credit_delay_max = 16;
      reset_bank(random_range(6, 1), 16'h0000, 2'(select));

      // Walk one sampled set through the training rules
      set = 8'((random_range(63, 0) << 2) | select);
      first = fresh_tag();
      first_sig = 12'(random_word());
      send(make_request(BOP_READ_SHARED, 4'd1, set, first, 2'd2, first_sig));
      require(!last_result.trn_valid, "allocation into an empty way trained");
      send(make_request(BOP_READ_SHARED, 4'd2, set, first, 2'd2, 12'(random_word())));
      require(last_result.trn_valid && last_result.trn_up && last_result.trn_sig == first_sig,
              "first re-reference did not train up");
      send(make_request(BOP_READ_UNIQUE, 4'd3, set, first));
      require(!last_result.trn_valid, "second re-reference trained again");
      second = fresh_tag();
      send(make_request(BOP_READ_SHARED, 4'd4, set, second, 2'd2, 12'(random_word())));
      send(make_request(BOP_INVALIDATE, 4'd5, set, second));
      require(!last_result.trn_valid, "invalidation trained");
      send(make_request(BOP_READ_SHARED, 4'd6, set, fresh_tag(), 2'd3, 12'(random_word())));
      require(!last_result.trn_valid, "allocation into a freed way trained");
      for (int i = 0; i < WAYS + 4; i++) begin
        send(make_request(BOP_READ_SHARED, 4'(i), set, fresh_tag(), 2'd3, 12'(random_word())));
        idle(random_range(MAX_GAP, 0));
      end
      require(train_count >= 2, "evicting unreferenced sampled lines did not train down");
      send(make_request(BOP_EVICT, 4'd1, set, model.entry_tag[set][0]));

      // Re-reference and evict sampled lines long after their sampler writes reached the macro
      set = 8'((((set >> 2) + 1) % 64 << 2) | select);
      for (int w = 0; w < 6; w++) begin
        lines[w] = fresh_tag();
        sigs[w] = 12'(random_word());
        send(make_request(BOP_READ_SHARED, 4'(w), set, lines[w], 2'd3, sigs[w]));
      end
      idle(30);
      for (int w = 0; w < 3; w++) begin
        send(make_request(BOP_READ_SHARED, 4'(w + 8), set, lines[w]));
        require(last_result.trn_valid && last_result.trn_up && last_result.trn_sig == sigs[w],
                "late re-reference did not train up");
        idle(30);
      end
      for (int w = 0; w < 3; w++) begin
        send(make_request(BOP_READ_UNIQUE, 4'(w + 12), set, lines[w]));
        require(!last_result.trn_valid, "second late re-reference trained again");
      end
      idle(30);
      for (int i = 0; i < WAYS + 3; i++) begin
        send(make_request(BOP_READ_SHARED, 4'(i), set, fresh_tag(), 2'd3, 12'(random_word())));
      end

      // Random traffic, half of it on sampled sets
      make_pool(6, 18, 3);
      traffic = default_traffic(2500);
      traffic.cluster_count = 4;
      traffic.weight_evict = 25;
      run_traffic(traffic);
      audit();
    end
    require(train_count >= 200, $sformatf("only %0d training events", train_count));
  endtask

  // Resets in mid-traffic and during the sweep, then a request in the first ready cycle
  task test_reset();
    traffic_t traffic;
    request_t request;
    bit [7:0] set;
    credit_delay_min = 4;
    credit_delay_max = 30;
    reset_bank(4, 16'h0000, 2'(random_word()));
    for (int round = 0; round < 6; round++) begin
      make_pool(6, 16);
      traffic = default_traffic(600 + random_range(300, 0));
      traffic.idle_percent = 0;
      withhold = round % 2;
      run_traffic(traffic);

      // Reset with requests in flight, writes queued and victims held
      if (round == 3) begin
        reset_bank(random_range(8, 1), 16'(random_word()) & 16'h3fff, 2'(random_word()), 100 + random_range(100, 0));
      end
      reset_bank(random_range(8, 1), round == 5 ? 16'h0000 : 16'(random_word()) & 16'hfff0, 2'(random_word()));

      // The first ready cycle takes a request, and lines from before the reset are gone
      set = pool_set[0];
      request = make_request(BOP_READ_SHARED, 4'(random_word()), set, pool_tag[set][0], 2'(random_range(3, 1)), 12'(random_word()));
      send(request);
      require(last_issue_cycle == init_done_cycle, "first request did not go out in the first ready cycle");
      require(!last_result.hit, "model kept a line over the reset");
      traffic.lookups = 300;
      withhold = 1'b0;
      run_traffic(traffic);
      audit();
    end
  endtask

    // Writing lookups to one set at every pair of gaps, so each one reads the set while
    // the earlier writes wait in the write queue, sit in the forwarding history or have
    // just reached the macros, as in the counterexamples of the pipeline model
    task test_pipeline();
      bit [7:0]  set;
      bit [29:0] line;
      bit [29:0] other;
      int        next_set;
      bit [3:0]  holder;
      int        spacing;
      bit [7:0]  others [8];
      bit [29:0] other_lines [8];
      credit_delay_min = 4;
      credit_delay_max = 10;
      reset_bank(4, 16'h0000, 2'(random_range(3)));
      next_set = 0;
      for (int first = 0; first <= MAX_GAP; first++) begin
        for (int second = 0; second <= MAX_GAP; second++) begin
          set = 8'(next_set);
          next_set = (next_set + 1) % 256;
          line = fresh_tag();
          other = fresh_tag();

          // Allocate, re-reference from another cluster, then read both updates back
          send(make_request(BOP_READ_SHARED, 4'd0, set, line, 2'(random_range(3, 1)), 12'(random_word())));
          idle(first);
          send(make_request(BOP_READ_SHARED, 4'd1, set, line, 2'd2, 12'(random_word())));
          require(last_result.hit && last_result.writes, "re-reference did not hit and write");
          idle(second);
          send(make_request(BOP_READ_SHARED, 4'd2, set, line, 2'd2, 12'(random_word())));
          require(last_result.presence == 16'h0003, "third lookup missed an earlier update");

          // Two allocations and a hit on the first, with the same gaps
          send(make_request(BOP_READ_UNIQUE, 4'd3, set, other, 2'd3, 12'(random_word())));
          idle(first);
          send(make_request(BOP_READ_SHARED, 4'd4, set, fresh_tag(), 2'd1, 12'(random_word())));
          idle(second);
          send(make_request(BOP_EVICT, 4'd3, set, other));
          require(last_result.hit, "eviction notice missed its line");
        end
      end
      audit(1'b1);

      // Bursts of writing lookups back to back, to one set and to several
      for (int length = 2; length <= 8; length++) begin
        for (int i = 0; i < length; i++) begin
          set = (length % 2 == 0) ? 8'(next_set) : 8'(next_set + i);
          send(make_request(BOP_READ_SHARED, 4'(random_range(15)), set, fresh_tag(), 2'(random_range(3, 1)),
                            12'(random_word())));
        end
        next_set = (next_set + length) % 256;
      end
      require(owed_peak >= 1, "no write slot was ever owed");
      audit(1'b1);

      // A line whose last write sits in the oldest stages of a full write queue:
      // allocate it in a set that is not sampled, queue writes to other sets behind
      // it, then evict it or read it again from its only holder, so that the lookup
      // takes the entry from deep in the queue, for every cluster in turn
      for (int behind = 5; behind <= 8; behind++) begin
        for (int rest = 0; rest <= 4; rest++) begin
          for (int turn = 0; turn < 32; turn++) begin
            spacing = turn % 2;
            holder = 4'(turn / 2);
            if (next_set[1:0] == model.sample_select) begin
              next_set = (next_set + 1) % 256;
            end
            set = 8'(next_set);
            line = fresh_tag();
            send(make_request(BOP_READ_SHARED, holder, set, line, 2'(random_range(3, 1)), 12'(random_word())));
            idle(spacing);
            for (int i = 0; i < behind; i++) begin
              others[i] = 8'(next_set + 1 + i);
              other_lines[i] = fresh_tag();
              send(make_request(BOP_READ_SHARED, holder + 4'(i + 1), others[i], other_lines[i],
                                2'(random_range(3, 1)), 12'(random_word())));
              idle(spacing);
            end
            idle(rest);
            if (spacing == 0) begin
              send(make_request(BOP_EVICT, holder, set, line));
              require(last_result.hit && last_result.writes, "eviction by the only holder did not free its line");
            end else begin
              send(make_request(BOP_READ_SHARED, holder, set, line, 2'd2, 12'(random_word())));
              require(last_result.hit && !last_result.writes, "read by the only holder was expected to write nothing");
              send(make_request(BOP_QUERY, 4'(random_word()), set, line));
              send(make_request(BOP_INVALIDATE, 4'(random_word()), set, line));
            end

            // Free the other lines again by their holders' evictions, which also take
            // their entries from deep in the queue
            for (int i = 0; i < behind; i++) begin
              send(make_request(BOP_EVICT, holder + 4'(i + 1), others[i], other_lines[i]));
              require(last_result.hit, "eviction missed its line");
            end
            next_set = (next_set + behind + 1) % 256;
          end
        end
      end
      audit(1'b1);
    endtask

  // Compare the model's RRPVs of a set with the values that the replacement rule gives
  function void require_rrpvs(bit [7:0] set, bit [1:0] expected [16], string step);
    for (int w = 0; w < WAYS; w++) begin
      require(model.rrpv(set, w) == expected[w], $sformatf("%s, set %0d way %0d has RRPV %0d, expected %0d",
                                                           step, set, w, model.rrpv(set, w), expected[w]));
    end
  endfunction

  // Promoted lines outlive the one line left at insertion value 2, in the even and the
  // odd set of one RRPV row. A rest of 16 cycles between steps leaves the macro as the
  // only source of the set's RRPVs, and steps with no rest also meet the forwarding history.
  task test_rrpv_halves();
    bit [7:0]  sets [4];
    int        rests [4];
    bit [29:0] lines [16];
    bit [1:0]  expected [16];
    bit [7:0]  set;
    int        last;
    credit_delay_min = 4;
    credit_delay_max = 10;
    reset_bank(4, 16'h0000, 2'd0);
    sets = '{8'h02, 8'h03, 8'h82, 8'h83};
    rests = '{16, 16, 0, 0};
    last = WAYS - 1;
    foreach (sets[i]) begin
      set = sets[i];

      // Fill every way at insertion value 2
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = fresh_tag();
        send(make_request(BOP_READ_SHARED, 4'(w), set, lines[w], 2'd2));
        require(!last_result.hit && model.last_lookup_way() == w, "fill went to an unexpected way");
        expected[w] = 2'd2;
      end
      idle(rests[i]);

      // Promote every way but the last by a hit of its own cluster
      for (int w = 0; w < last; w++) begin
        send(make_request(BOP_READ_SHARED, 4'(w), set, lines[w], 2'd2));
        require(last_result.hit && !last_result.writes, "hit by the only holder was expected to write only its RRPV");
        expected[w] = 2'd0;
      end
      require_rrpvs(set, expected, "after the hits");
      idle(rests[i]);

      // Age the last way from 2 to 3, so a new line takes it
      send(make_request(BOP_READ_SHARED, 4'(WAYS), set, fresh_tag(), 2'd2));
      require(last_result.bi_valid && last_result.bi_tag == lines[last] && model.last_lookup_way() == last,
              "new line did not take the only way left at insertion value 2");
      for (int w = 0; w < last; w++) begin
        expected[w] = 2'd1;
      end
      require_rrpvs(set, expected, "after the first miss");
      idle(rests[i]);

      // Age the set once more, evicting the newest line before any promoted one
      send(make_request(BOP_READ_SHARED, 4'(WAYS + 1), set, fresh_tag(), 2'd2));
      require(last_result.bi_valid && model.last_lookup_way() == last, "second miss did not take the last way");
      for (int w = 0; w < last; w++) begin
        expected[w] = 2'd2;
      end
      require_rrpvs(set, expected, "after the second miss");
      idle(rests[i]);

      // Age every way to 3, so way 0 goes first
      send(make_request(BOP_READ_SHARED, 4'(WAYS + 2), set, fresh_tag(), 2'd2));
      require(last_result.bi_valid && last_result.bi_tag == lines[0] && model.last_lookup_way() == 0,
              "third miss did not take way 0");
      for (int w = 1; w < WAYS; w++) begin
        expected[w] = 2'd3;
      end
      expected[0] = 2'd2;
      require_rrpvs(set, expected, "after the third miss");
      drain();
      $display("cycle %0d: set %0d evicted its unpromoted line first, rest %0d cycles", cycle_count, set, rests[i]);
    end
    audit(1'b1);
  endtask
