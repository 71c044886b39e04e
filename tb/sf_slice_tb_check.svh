// Slice testbench checks

  // Clear everything that a slice reset drops
  function automatic void clear_traffic();
    pending.delete();
    lock_count.delete();
    line_order.delete();
    barrier_queue.delete();
    for (int b = 0; b < BANKS; b++) begin
      bank_queue[b][0].delete();
      bank_queue[b][1].delete();
      unanswered[b].delete();
      expected_bi[b].delete();
      bank_victims[b].delete();
      model_victims[b].delete();
      release_log[b].delete();
      bank_count[b] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      script_queue[p].delete();
      offer_valid[p] = 1'b0;
      rsp_holding[p] = 1'b0;
    end
    credit_queue.delete();
    bi_credits = BI_CREDITS;
    credit_driven = 1'b0;
    lookup_seen = 1'b0;
    clear_cores();
    model.reset();
  endfunction

  // Record a handshake on a request port
  function automatic void accept_request(int port);
    request_t r;
    int unsigned txn;
    longint line_key;
    txn = offer_txn[port];
    r = pending[txn];
    r.accept_cycle = cycle;
    r.seq = next_seq++;
    accepted_count++;
    accepted_this_cycle++;
    port_accepted[port]++;
    if (first_access_check && port_open[port] && cycle == port_open_cycle[port]) begin
      first_access_count++;
      $display("[%s] cycle %0d: port %0d accepted %s in its first ready cycle", test_name, cycle, port,
               op_name(r.opcode));
    end
    if (r.kind == KIND_CONFIG) begin
      r.after_lookup = lookup_seen;
      barrier_queue.push_back(txn);
    end else begin
      lookup_seen = 1'b1;
    end
    if (r.kind == KIND_ERROR) begin
      r.answer = model.request(port, r.opcode, r.addr, r.core);
      r.processed = 1'b1;
    end
    if (r.kind == KIND_LOOKUP && predict_from_snapshot) begin
      r.insert_override = int'(model.insertion_value(counter_snapshot[sf_slice_model::signature(r.addr, r.core,
                                                                                                r.opcode)]));
      if (r.opcode == OP_READ_SHARED || r.opcode == OP_READ_UNIQUE) begin
        insert_count[r.insert_override]++;
      end
      if (cycle > burst_start + 7) begin
        fail($sformatf("%s: taken %0d cycles into its burst, too late to know which counter value it read",
                       describe(r), cycle - burst_start));
      end
    end
    if (r.kind == KIND_LOOKUP) begin
      line_key = longint'(r.addr) * 2 + longint'(port);
      line_order[line_key].push_back(txn);
      if (exact) begin
        bank_queue[r.bank][port].push_back(txn);
      end
    end
    pending[txn] = r;
    offer_valid[port] = 1'b0;
    if (verbose) begin
      $display("[%s] cycle %0d: accepted %s", test_name, cycle, describe(r));
    end
  endfunction

  // Presence bits of victims released while the lookup was in flight, which the
  // bank may or may not have seen
  function automatic bit [15:0] release_bits(request_t r);
    bit [15:0] mask;
    mask = '0;
    foreach (release_log[r.bank][i]) begin
      if (release_log[r.bank][i].addr == r.addr && release_log[r.bank][i].cycle >= r.accept_cycle) begin
        mask |= release_log[r.bank][i].presence;
      end
    end
    return mask;
  endfunction

  // Presence bits of victims that the bank and the model hold in a different
  // order, which happens only when both ports share a bank
  function automatic bit [15:0] victim_order_bits(request_t r);
    bit [15:0] mask;
    bit [15:0] in_bank;
    bit [15:0] in_model;
    mask = '0;
    in_bank = '0;
    in_model = '0;
    foreach (bank_victims[r.bank][i]) begin
      if (bank_victims[r.bank][i].addr == r.addr) begin
        in_bank |= bank_victims[r.bank][i].presence;
      end
    end
    foreach (model_victims[r.bank][i]) begin
      if (model_victims[r.bank][i].addr == r.addr) begin
        in_model |= model_victims[r.bank][i].presence;
      end
    end
    if (in_bank != in_model) begin
      mask |= in_bank | in_model;
    end
    return mask;
  endfunction

  // Run one lookup through the model. Each port's lookups to a bank are served
  // in the order they were taken, and the lock rules keep the order between
  // the ports wherever it matters.
  function automatic void process_one(int bank, int port);
    int unsigned  txn;
    request_t     r;
    expected_bi_t expected;
    victim_t      victim;
    unanswered_t  waiting;
    txn = bank_queue[bank][port].pop_front();
    r = pending[txn];
    r.ambiguous = victim_order_bits(r);
    r.answer = model.request(r.port, r.opcode, r.addr, r.core, r.insert_override);
    r.processed = 1'b1;
    r.bank_index = bank_count[bank]++;
    if (r.answer.bi_valid) begin
      expected.addr = r.answer.bi_addr;
      expected.presence = r.answer.bi_presence;
      expected.reason = r.answer.bi_reason;
      expected.bank_index = r.bank_index;
      expected.producer = txn;
      expected_bi[bank].push_back(expected);
      victim.addr = r.answer.bi_addr;
      victim.presence = r.answer.bi_presence;
      victim.cycle = cycle;
      bank_victims[bank].push_back(victim);
      model_victims[bank].push_back(victim);
    end
    waiting.bank_index = r.bank_index;
    waiting.set = set_of(r.addr);
    waiting.txn = txn;
    unanswered[bank].push_back(waiting);
    pending[txn] = r;
  endfunction

  // Apply the oldest configuration packet after every lookup accepted ahead of it
  function automatic void apply_barrier();
    int unsigned txn;
    request_t    r;
    txn = barrier_queue.pop_front();
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        while (bank_queue[b][p].size() > 0) begin
          if (pending[bank_queue[b][p][0]].seq > pending[txn].seq) begin
            break;
          end
          process_one(b, p);
        end
      end
    end
    r = pending[txn];
    r.answer = model.configure(r.addr, r.after_lookup);
    r.processed = 1'b1;
    pending[txn] = r;
  endfunction

  // Run the next lookup of a port at a bank, applying configuration packets accepted ahead of it
  function automatic bit process_next(int bank, int port);
    if (bank_queue[bank][port].size() == 0) begin
      return 1'b0;
    end
    while (barrier_queue.size() > 0) begin
      if (pending[barrier_queue[0]].seq > pending[bank_queue[bank][port][0]].seq) begin
        break;
      end
      apply_barrier();
    end
    process_one(bank, port);
    return 1'b1;
  endfunction

  // Run the lookups of a bank up to the oldest one that may produce a given
  // back-invalidation: any lookup in bank order, or one of its set under LOCK_SET
  function automatic bit process_toward(int bank, bit [7:0] set);
    int     port;
    longint oldest;
    int unsigned txn;
    port = -1;
    oldest = 0;
    for (int p = 0; p < 2; p++) begin
      foreach (bank_queue[bank][p][i]) begin
        txn = bank_queue[bank][p][i];
        if (lock_mode == LOCK_BANK || set_of(pending[txn].addr) == set) begin
          if (port < 0 || pending[txn].seq < oldest) begin
            port = p;
            oldest = pending[txn].seq;
          end
          break;
        end
      end
    end
    if (port < 0) begin
      return 1'b0;
    end
    while (bank_queue[bank][port].size() > 0) begin
      txn = bank_queue[bank][port][0];
      void'(process_next(bank, port));
      if (pending[txn].seq == oldest) begin
        break;
      end
    end
    return 1'b1;
  endfunction

  function automatic void process_all();
    bit more;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (process_next(b, p)) begin
            more = 1'b1;
          end
        end
      end
    end
    while (barrier_queue.size() > 0) begin
      apply_barrier();
    end
  endfunction

  function automatic void compare_fields(request_t r, bit hit, bit [15:0] presence, bit [15:0] snoop,
                                         bit [7:0] status);
    bit [15:0] mask;
    exact_count++;
    mask = r.ambiguous;
    if (r.kind == KIND_LOOKUP) begin
      mask |= release_bits(r);
    end
    if (hit !== r.answer.hit || status !== r.answer.status || ((presence ^ r.answer.presence) & ~mask) != '0 ||
        ((snoop ^ r.answer.snoop) & ~mask) != '0) begin
      fail($sformatf("%s: expected hit %0d presence %h snoop %h status %h, got hit %0d presence %h snoop %h status %h%s",
                     describe(r), r.answer.hit, r.answer.presence, r.answer.snoop, r.answer.status, hit, presence,
                     snoop, status, (mask != '0) ? $sformatf(" (bits %h may differ)", mask) : ""));
    end
  endfunction

  // Checks that hold in every run, exact or not
  function automatic void check_lookup(request_t r, bit hit, bit [15:0] presence, bit [15:0] snoop,
                                       bit [7:0] status);
    bit [15:0] required;
    bit        conservative;
    if (status[3:0] != ST_OK || status[7:6] != 2'b00) begin
      fail($sformatf("%s: status %h on a lookup", describe(r), status));
    end
    if (r.opcode == OP_EVICT && snoop != '0) begin
      fail($sformatf("%s: eviction notice snoops %h", describe(r), snoop));
    end
    conservative = status[ST_BIT_POISONED] && !hit;
    if (status[ST_BIT_POISONED] && presence != 16'hffff) begin
      fail($sformatf("%s: poisoned set answered with presence %h", describe(r), presence));
    end
    if (!conservative && (snoop & ~presence) != '0) begin
      fail($sformatf("%s: snoop %h outside presence %h", describe(r), snoop, presence));
    end

    // Inclusion: every cluster that holds the line is reported
    required = clusters_of(holders_of(r.addr));
    if (conservative) begin
      if (r.opcode != OP_EVICT && snoop != 16'hffff) begin
        fail($sformatf("%s: poisoned set answered with snoop %h", describe(r), snoop));
      end
    end else if ((presence & required) != required) begin
      fail($sformatf("%s: inclusion lost, clusters %h hold the line, presence %h", describe(r), required,
                     presence));
    end

    // A notice from a holder finds its line unless a back-invalidation crossed it
    if (r.opcode == OP_EVICT && r.evict_held && !r.evict_crossed && !hit && !presence[r.core / 8] && !conservative) begin
      fail($sformatf("%s: eviction notice of a held line found no entry", describe(r)));
    end
  endfunction

  // An invalidation that reaches a cluster crosses its eviction notices in flight
  function automatic void cross_evictions(bit [45:0] line, bit [15:0] clusters);
    foreach (pending[txn]) begin
      if (pending[txn].opcode == OP_EVICT && pending[txn].addr == line && clusters[pending[txn].core / 8]) begin
        pending[txn].evict_crossed = 1'b1;
      end
    end
  endfunction

  // Record a handshake on a response port
  function automatic void complete_response(int port);
    int unsigned txn;
    request_t    r;
    longint      line_key;
    int          lat;
    bit          hit;
    bit [15:0]   presence;
    bit [15:0]   snoop;
    bit [7:0]    status;
    txn = int'(rsp_txn[port]);
    hit = rsp_hit[port];
    presence = rsp_presence[port];
    snoop = rsp_snoop[port];
    status = rsp_status[port];
    if (!pending.exists(txn)) begin
      fail($sformatf("response on port %0d with unknown transaction %0d", port, txn));
      return;
    end
    if (pending[txn].accept_cycle < 0) begin
      fail($sformatf("response on port %0d for transaction %0d before it was accepted", port, txn));
      return;
    end
    r = pending[txn];
    response_count++;
    port_responses[port]++;
    last_response[port].hit = hit;
    last_response[port].presence = presence;
    last_response[port].snoop = snoop;
    last_response[port].status = status;
    if (verbose) begin
      $display("[%s] cycle %0d: response txn %0d hit %0d presence %h snoop %h status %h", test_name, cycle, txn, hit,
               presence, snoop, status);
    end
    last_response_cycle = cycle;
    if (r.port != port) begin
      fail($sformatf("%s: answered on port %0d", describe(r), port));
    end

    // Answer order of one port and one line
    if (r.kind == KIND_LOOKUP) begin
      line_key = longint'(r.addr) * 2 + longint'(r.port);
      if (line_order[line_key].size() == 0 || line_order[line_key][0] != txn) begin
        fail($sformatf("%s: answered ahead of an older request to the same line", describe(r)));
        foreach (line_order[line_key][i]) begin
          if (line_order[line_key][i] == txn) begin
            line_order[line_key].delete(i);
            break;
          end
        end
      end else begin
        void'(line_order[line_key].pop_front());
      end
      if (line_order[line_key].size() == 0) begin
        line_order.delete(line_key);
      end
    end

    case (r.kind)
      KIND_ERROR: begin
        compare_fields(r, hit, presence, snoop, status);
      end
      KIND_CONFIG: begin
        while (!pending[txn].processed) begin
          if (barrier_queue.size() == 0) begin
            fail("configuration packet lost from the barrier list");
            break;
          end
          apply_barrier();
        end
        r = pending[txn];
        compare_fields(r, hit, presence, snoop, status);
        lat = int'(r.first_seen - r.accept_cycle - 1);
        if (lat > config_latency_max && r.addr[39:32] != REG_PRED_CLEAR) begin
          config_latency_max = lat;
        end
        if (drain_check && r.addr[39:32] != REG_PRED_CLEAR && lat > CONFIG_DRAIN_LIMIT) begin
          fail($sformatf("%s: configuration packet answered after %0d cycles, limit %0d", describe(r), lat,
                         CONFIG_DRAIN_LIMIT));
        end
        if (r.addr[39:32] == REG_PRED_CLEAR && r.addr[45] && lat > PRED_CLEAR_LIMIT) begin
          fail($sformatf("%s: predictor clear answered after %0d cycles, limit %0d", describe(r), lat,
                         PRED_CLEAR_LIMIT));
        end
      end
      default: begin
        if (exact) begin
          while (!pending[txn].processed) begin
            if (!process_next(r.bank, r.port)) begin
              fail($sformatf("%s: lookup missing from its bank list", describe(r)));
              break;
            end
          end
          r = pending[txn];
          compare_fields(r, hit, presence, snoop, status);
          foreach (unanswered[r.bank][i]) begin
            if (unanswered[r.bank][i].txn == txn) begin
              unanswered[r.bank].delete(i);
              break;
            end
          end
        end
        check_lookup(r, hit, presence, snoop, status);
        if (r.opcode == OP_READ_SHARED || r.opcode == OP_READ_UNIQUE) begin
          if (!hit && !status[ST_BIT_POISONED]) begin
            allocation_count++;
          end
        end
        if (r.opcode == OP_READ_UNIQUE || r.opcode == OP_INVALIDATE) begin
          cross_evictions(r.addr, snoop);
        end
        core_respond(r.opcode, r.addr, r.core, snoop);
        lock_add(r.lock_key, r.port, -1);

        // Latency from acceptance to the first cycle of the response
        lat = int'(r.first_seen - r.accept_cycle - 1);
        if (lat > latency_max[r.bank]) begin
          latency_max[r.bank] = lat;
        end
        latency_samples[r.bank]++;
        if (stream_record) begin
          stream_latency.push_back(lat);
        end
      end
    endcase
    pending.delete(txn);
  endfunction

  // Check a back-invalidation as it leaves the slice
  function automatic void receive_bi();
    int           bank;
    int           found;
    bit [45:0]    line;
    expected_bi_t expected;
    credit_t      credit;
    bit [15:0]    presence;
    bi_count++;
    line = bi_addr;
    last_bi_addr = line;
    if (verbose) begin
      $display("[%s] cycle %0d: back-invalidation %h presence %h reason %0d", test_name, cycle, line, bi_presence,
               bi_reason);
    end
    presence = bi_presence;
    bank = bank_of(line);
    if (bi_credits == 0) begin
      fail($sformatf("back-invalidation of %h without a credit", line));
    end else begin
      bi_credits--;
    end
    if (line[45:40] != '0 || bi_reason > BI_EVICT_EXCLUSIVE || presence == '0) begin
      fail($sformatf("malformed back-invalidation addr %h presence %h reason %0d", line, presence, bi_reason));
    end

    if (exact) begin
      // Find the expected message, running the bank's lookups until it is produced
      found = -1;
      while (found < 0) begin
        foreach (expected_bi[bank][i]) begin
          if (found < 0 && (lock_mode == LOCK_BANK || set_of(expected_bi[bank][i].addr) == set_of(line))) begin
            found = i;
          end
        end
        if (found < 0 && !process_toward(bank, set_of(line))) begin
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected back-invalidation addr %h presence %h reason %0d", line, presence, bi_reason));
      end else begin
        expected = expected_bi[bank][found];
        expected_bi[bank].delete(found);
        matched_bi_count++;
        if (expected.addr != line || expected.presence != presence || expected.reason != bi_reason) begin
          fail($sformatf("back-invalidation from bank %0d: expected addr %h presence %h reason %0d, got addr %h presence %h reason %0d",
                         bank, expected.addr, expected.presence, expected.reason, line, presence, bi_reason));
        end

        // Every response that the bank produced before it has left
        foreach (unanswered[bank][i]) begin
          if (unanswered[bank][i].bank_index < expected.bank_index &&
              (lock_mode == LOCK_BANK || unanswered[bank][i].set == set_of(line))) begin
            if (pending[unanswered[bank][i].txn].addr == line) begin
              fail($sformatf("back-invalidation of %h overtakes the response that granted it (%s)", line,
                             describe(pending[unanswered[bank][i].txn])));
            end else begin
              fail($sformatf("back-invalidation of %h leaves before an earlier response of bank %0d (txn %0d)", line,
                             bank, unanswered[bank][i].txn));
            end
          end
        end
      end
    end

    // Mesh stop: invalidate the clusters and owe a credit
    cross_evictions(line, presence);
    drop_clusters(line, presence);
    credit.bank = bank;
    credit.addr = line;
    credit.presence = presence;
    credit.due = cycle + longint'(credit_delay_min + random_below(credit_delay_max - credit_delay_min + 1));
    if (credit_queue.size() > 0 && credit.due < credit_queue[credit_queue.size() - 1].due) begin
      credit.due = credit_queue[credit_queue.size() - 1].due;
    end
    credit_queue.push_back(credit);
    note_victim(line);
  endfunction

  // A credit reached the slice: the bank releases its oldest victim
  function automatic void return_credit();
    credit_t credit;
    victim_t victim;
    int      found;
    longint  oldest;
    credit = credit_queue.pop_front();
    bi_credits++;
    if (bi_credits > BI_CREDITS) begin
      fail("bench returned more credits than it owes");
    end
    if (!exact) begin
      return;
    end
    model.release_victim(credit.bank);
    void'(model_victims[credit.bank].pop_front());
    found = -1;
    foreach (bank_victims[credit.bank][i]) begin
      if (found < 0 && bank_victims[credit.bank][i].addr == credit.addr &&
          bank_victims[credit.bank][i].presence == credit.presence) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("credit for %h matches no victim of bank %0d", credit.addr, credit.bank));
    end else begin
      bank_victims[credit.bank].delete(found);
    end
    victim.addr = credit.addr;
    victim.presence = credit.presence;
    victim.cycle = cycle;
    release_log[credit.bank].push_back(victim);
    oldest = cycle;
    foreach (pending[txn]) begin
      if (pending[txn].accept_cycle >= 0 && pending[txn].accept_cycle < oldest) begin
        oldest = pending[txn].accept_cycle;
      end
    end
    while (release_log[credit.bank].size() > 0 && release_log[credit.bank][0].cycle < oldest) begin
      void'(release_log[credit.bank].pop_front());
    end
  endfunction
