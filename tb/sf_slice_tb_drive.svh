// Slice testbench drivers

  // Sources of random traffic
  localparam int TRAFFIC_POOL = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_HITS = 2;
  localparam int TRAFFIC_FRESH = 3;

  // Operation choices of the pool traffic
  localparam int CHOICE_READ_SHARED = 0;
  localparam int CHOICE_READ_UNIQUE = 1;
  localparam int CHOICE_EVICT = 2;
  localparam int CHOICE_QUERY = 3;
  localparam int CHOICE_INVALIDATE = 4;
  localparam int CHOICE_ADDR_ERROR = 5;
  localparam int CHOICE_OPCODE_ERROR = 6;
  localparam int CHOICES = 7;

  // Random traffic settings
  bit        traffic_on [2];
  int        traffic_mode;
  int        offer_pct [2];
  int        weight [CHOICES];
  int        victim_pct;
  int        drop_pct;
  int        core_span;
  bit        query_passes_lock;
  bit [3:0]  bank_mask [2];
  bit [45:0] pool [$];
  int        fresh_sets [2][$];
  bit [29:0] fresh_tag;
  longint    recent_victims [$];

  function automatic void note_victim(bit [45:0] line);
    recent_victims.push_back(longint'(line));
    if (recent_victims.size() > 32) begin
      void'(recent_victims.pop_front());
    end
  endfunction

  function automatic void traffic_defaults();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    traffic_mode = TRAFFIC_POOL;
    offer_pct[0] = 100;
    offer_pct[1] = 100;
    weight[CHOICE_READ_SHARED] = 50;
    weight[CHOICE_READ_UNIQUE] = 10;
    weight[CHOICE_EVICT] = 14;
    weight[CHOICE_QUERY] = 22;
    weight[CHOICE_INVALIDATE] = 4;
    weight[CHOICE_ADDR_ERROR] = 0;
    weight[CHOICE_OPCODE_ERROR] = 0;
    victim_pct = 0;
    drop_pct = 30;
    core_span = 128;
    query_passes_lock = 1'b0;
    bank_mask[0] = 4'hf;
    bank_mask[1] = 4'hf;
    fresh_sets[0].delete();
    fresh_sets[1].delete();
    fresh_tag = '0;
  endfunction

  // Build a pool of lines: tags_per_set tags in each of the given sets of every
  // bank. The low tag bits are scrambled so that every tag bit takes both values.
  function automatic void make_pool(int sets [$], int tags_per_set);
    bit [31:0] mix;
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      foreach (sets[i]) begin
        for (int t = 0; t < tags_per_set; t++) begin
          mix = 32'(b * 32'h9e37_79b1) ^ 32'(sets[i] * 32'h85eb_ca77) ^ 32'(t * 32'hc2b2_ae3d);
          mix ^= mix >> 15;
          pool.push_back(make_line(b, sets[i], {8'(t), mix[21:0]}));
        end
      end
    end
  endfunction

  // Build a pool whose lines fold to a few page hashes, so that many lines share
  // each signature and the predictor's counters move far from their start
  function automatic void make_shared_signature_pool(int sets [$], int tags_per_set);
    bit [45:0] line;
    bit [11:0] hash;
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      foreach (sets[i]) begin
        for (int t = 0; t < tags_per_set; t++) begin
          do begin
            line = make_line(b, sets[i], 30'(random32()));
            hash = sf_slice_model::signature(line, 7'd0, 4'd0);
          end while (hash[11:3] != 9'h152);
          pool.push_back(line);
        end
      end
    end
  endfunction

  function automatic int pick_choice();
    int total;
    int draw;
    total = 0;
    for (int i = 0; i < CHOICES; i++) begin
      total += weight[i];
    end
    draw = random_below(total);
    for (int i = 0; i < CHOICES; i++) begin
      if (draw < weight[i]) begin
        return i;
      end
      draw -= weight[i];
    end
    return CHOICE_QUERY;
  endfunction

  function automatic bit [45:0] pick_pool_line();
    if (victim_pct > 0 && recent_victims.size() > 0 && chance(victim_pct)) begin
      return 46'(recent_victims[random_below(recent_victims.size())]);
    end
    return pool[random_below(pool.size())];
  endfunction

  function automatic bit [45:0] pick_fresh_line(int port);
    int entry;
    fresh_tag++;
    if (fresh_sets[port].size() == 0) begin
      return random_line();
    end
    entry = fresh_sets[port][random_below(fresh_sets[port].size())];
    return make_line(entry / 256, entry % 256, fresh_tag);
  endfunction

  function automatic bit lookup_allowed(int port, bit [45:0] line);
    if (!bank_mask[port][bank_of(line)]) begin
      return 1'b0;
    end
    return lock_of(conflict_key(line), 1 - port) == 0;
  endfunction

  // Pick a core of a cluster already holding the line that may ask for it
  function automatic int pick_sharer(bit [45:0] line);
    bit [15:0] clusters;
    int        cluster;
    int        core;
    clusters = clusters_of(holders_of(line));
    if (clusters == '0) begin
      return -1;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      cluster = random_below(CLUSTERS);
      if (clusters[cluster]) begin
        core = cluster * 8 + random_below(8);
        if (may_read(line, core, 1'b0)) begin
          return core;
        end
      end
    end
    return -1;
  endfunction

  // Pick a holder that may send an eviction notice, dropping extra sharers silently
  function automatic int pick_evictor(bit [45:0] line);
    bit [127:0] cores;
    int         core;
    cores = holders_of(line);
    for (int attempt = 0; attempt < 4 && cores != '0; attempt++) begin
      core = random_below(128);
      for (int step = 0; step < 128 && !cores[core]; step++) begin
        core = (core + 1) % 128;
      end
      if (may_evict(line, core)) begin
        return core;
      end
      if (drop_pct > 0 && may_drop(line, core) && chance(drop_pct)) begin
        drop_core(line, core);
        cores = holders_of(line);
      end
    end
    return -1;
  endfunction

  function automatic bit [45:0] pick_held_line();
    return 46'(held_lines[random_below(held_lines.size())]);
  endfunction

  // Make one random request for a port, or none when no legal one is found
  function automatic bit generate_item(int port, output item_t item);
    int        choice;
    int        core;
    bit [45:0] line;
    item.addr = '0;
    item.opcode = OP_QUERY;
    item.core = '0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      case (traffic_mode)
        TRAFFIC_WORKLOAD: begin
          choice = (chance(50) || held_lines.size() == 0) ? CHOICE_READ_SHARED : CHOICE_EVICT;
        end
        TRAFFIC_HITS: begin
          choice = chance(50) ? CHOICE_QUERY : CHOICE_READ_SHARED;
        end
        TRAFFIC_FRESH: begin
          choice = CHOICE_READ_SHARED;
        end
        default: begin
          choice = pick_choice();
        end
      endcase
      core = random_below(core_span);
      case (choice)
        CHOICE_READ_SHARED, CHOICE_READ_UNIQUE: begin
          case (traffic_mode)
            TRAFFIC_WORKLOAD: begin
              // Re-read a quarter of the time a line that another cluster holds
              if (held_lines.size() > 0 && chance(25)) begin
                line = pick_held_line();
              end else begin
                line = pick_fresh_line(port);
              end
            end
            TRAFFIC_FRESH: begin
              line = pick_fresh_line(port);
            end
            TRAFFIC_HITS: begin
              if (held_lines.size() == 0) begin
                continue;
              end
              line = pick_held_line();
              core = pick_sharer(line);
              if (core < 0) begin
                continue;
              end
            end
            default: begin
              line = pick_pool_line();
            end
          endcase
          if (!may_read(line, core, choice == CHOICE_READ_UNIQUE)) begin
            continue;
          end
          item.opcode = (choice == CHOICE_READ_UNIQUE) ? OP_READ_UNIQUE : OP_READ_SHARED;
        end
        CHOICE_EVICT: begin
          if (held_lines.size() == 0) begin
            continue;
          end
          line = pick_held_line();
          if (!lookup_allowed(port, line)) begin
            continue;
          end
          core = pick_evictor(line);
          if (core < 0) begin
            continue;
          end
          item.opcode = OP_EVICT;
        end
        CHOICE_QUERY, CHOICE_INVALIDATE: begin
          if (traffic_mode == TRAFFIC_HITS) begin
            if (held_lines.size() == 0) begin
              continue;
            end
            line = pick_held_line();
          end else begin
            line = pick_pool_line();
          end
          item.opcode = (choice == CHOICE_QUERY) ? OP_QUERY : OP_INVALIDATE;
        end
        CHOICE_ADDR_ERROR: begin
          line = random_line();
          line[45:40] = 6'(1 + random_below(63));
          item.opcode = 4'(random_below(5));
          item.addr = line;
          item.core = 7'(core);
          return 1'b1;
        end
        default: begin
          line = random_line();
          item.opcode = 4'(5 + random_below(port == 1 ? 11 : 10));
          item.addr = line;
          item.core = 7'(core);
          return 1'b1;
        end
      endcase
      if (!lookup_allowed(port, line)) begin
        continue;
      end
      item.addr = line;
      item.core = 7'(core);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unsigned allocate_txn();
    int unsigned txn;
    txn = next_txn;
    while (pending.exists(txn)) begin
      txn = (txn + 1) % (1 << TXN_W);
    end
    next_txn = (txn + 1) % (1 << TXN_W);
    return txn;
  endfunction

  // Put a request on a port
  function automatic void present(int port, item_t item);
    request_t r;
    r = '{default: 0};
    r.txn = allocate_txn();
    r.port = port;
    r.addr = item.addr;
    r.opcode = item.opcode;
    r.core = item.core;
    r.kind = sf_slice_model::classify(port, item.opcode, item.addr);
    r.bank = (r.kind == KIND_LOOKUP) ? bank_of(item.addr) : -1;
    r.accept_cycle = -1;
    r.first_seen = -1;
    r.insert_override = -1;
    if (r.kind == KIND_LOOKUP) begin
      r.lock_key = conflict_key(item.addr);
      lock_add(r.lock_key, port, 1);
      r.evict_held = (item.opcode == OP_EVICT) && holders_of(item.addr)[item.core];
      core_present(item.opcode, item.addr, item.core);
    end
    pending[r.txn] = r;
    offer_valid[port] = 1'b1;
    offer_txn[port] = r.txn;
  endfunction

  // Choose what each port offers at the next edge
  function automatic void choose_offers();
    item_t item;
    for (int p = 0; p < 2; p++) begin
      if (offer_valid[p] || port_block[p]) begin
        continue;
      end
      if (script_queue[p].size() > 0) begin
        item = script_queue[p][0];
        if (sf_slice_model::classify(p, item.opcode, item.addr) == KIND_LOOKUP &&
            lock_of(conflict_key(item.addr), 1 - p) != 0 && !(query_passes_lock && item.opcode == OP_QUERY)) begin
          continue;
        end
        void'(script_queue[p].pop_front());
        present(p, item);
      end else if (traffic_on[p] && chance(offer_pct[p])) begin
        if (generate_item(p, item)) begin
          present(p, item);
        end
      end
    end
  endfunction

  // Drive the inputs for the next edge
  task automatic drive_inputs();
    for (int p = 0; p < 2; p++) begin
      req_valid[p] <= offer_valid[p];
      if (offer_valid[p]) begin
        req_addr[p] <= pending[offer_txn[p]].addr;
        req_opcode[p] <= pending[offer_txn[p]].opcode;
        req_core[p] <= pending[offer_txn[p]].core;
        req_txn[p] <= 23'(offer_txn[p]);
      end
      rsp_ready[p] <= !in_reset && chance(rsp_ready_pct[p]);
    end
    credit_driven = !in_reset && !credit_hold && credit_queue.size() > 0 && credit_queue[0].due <= cycle + 1;
    bi_credit <= credit_driven;
  endtask
