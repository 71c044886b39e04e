// Bank write queue burst bench

`timescale 1ns/1ps

module sf_bank_burst_tb;
  import sf_pkg::*;
  import sf_bank_model_pkg::*;

  localparam int LATENCY = 6;
  localparam int RING = 16;
  localparam int INIT_LIMIT = 400;
  localparam int QUIET_LIMIT = 60;
  localparam int CYCLE_LIMIT = 200000;
  localparam int BURST = 8;
  localparam int COMBOS = 28;
  localparam int FILLER_SETS = 64;
  localparam int FILLER_LIVE = 40;

  // Roles of the lookups in a burst
  localparam int ROLE_FILLER = 0;
  localparam int ROLE_TARGET = 1;
  localparam int ROLE_PROBE = 2;
  localparam int ROLE_EXTRA = 3;

  // Target kinds, each a write of one way of the case's set
  localparam int TARGET_ALLOCATE = 0;
  localparam int TARGET_SHARE = 1;
  localparam int TARGET_UNIQUE = 2;
  localparam int TARGET_EVICT_PART = 3;
  localparam int TARGET_FREE = 4;
  localparam int TARGET_VICTIM = 5;
  localparam int TARGET_FIND_ERROR = 6;
  localparam int TARGET_REREAD = 7;

  // Probe kinds, each a lookup of the case's set
  localparam int PROBE_READ_SHARED = 0;
  localparam int PROBE_READ_UNIQUE = 1;
  localparam int PROBE_EVICT = 2;
  localparam int PROBE_QUERY = 3;
  localparam int PROBE_INVALIDATE = 4;
  localparam int PROBE_ALLOCATE = 5;
  localparam int PROBE_MISS = 6;
  localparam int PROBE_VICTIM_QUERY = 7;
  localparam int PROBE_KINDS = 8;

  real   period_ns = 0.952;
  string test = "stages";
  int    seed = 1;
  int    cycle = 0;
  bit    failed = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [2:0]  req_op = '0;
  logic [3:0]  req_cluster = '0;
  logic [7:0]  req_set = '0;
  logic [29:0] req_tag = '0;
  logic [11:0] req_sig = '0;
  logic [1:0]  pred_rrpv = '0;
  logic        bi_release = 1'b0;
  logic [1:0]  sample_select = '0;
  logic        inject_valid = 1'b0;
  logic [3:0]  inject_way = '0;
  logic        inject_double = 1'b0;
  wire  [7:0]  scan_out;
  wire         req_write_due;
  wire         rsp_valid;
  wire         rsp_hit;
  wire  [15:0] rsp_presence;
  wire  [15:0] rsp_snoop;
  wire  [7:0]  rsp_status;
  wire         bi_valid;
  wire  [7:0]  bi_set;
  wire  [29:0] bi_tag;
  wire  [15:0] bi_presence;
  wire  [1:0]  bi_reason;
  wire         trn_valid;
  wire  [11:0] trn_sig;
  wire         trn_up;
  wire  [15:0] cfg_err_corrected;
  wire  [15:0] cfg_err_uncorrectable;
  wire         cfg_init_done;
  wire         cfg_idle;

  sf_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out),
    .req_valid            (req_valid),
    .req_op               (req_op),
    .req_cluster          (req_cluster),
    .req_set              (req_set),
    .req_tag              (req_tag),
    .req_sig              (req_sig),
    .req_write_due        (req_write_due),
    .pred_rrpv            (pred_rrpv),
    .rsp_valid            (rsp_valid),
    .rsp_hit              (rsp_hit),
    .rsp_presence         (rsp_presence),
    .rsp_snoop            (rsp_snoop),
    .rsp_status           (rsp_status),
    .bi_valid             (bi_valid),
    .bi_set               (bi_set),
    .bi_tag               (bi_tag),
    .bi_presence          (bi_presence),
    .bi_reason            (bi_reason),
    .bi_release           (bi_release),
    .trn_valid            (trn_valid),
    .trn_sig              (trn_sig),
    .trn_up               (trn_up),
    .cfg_way_disable      (16'h0000),
    .cfg_sample_select    (sample_select),
    .cfg_inject_valid     (inject_valid),
    .cfg_inject_way       (inject_way),
    .cfg_inject_double    (inject_double),
    .cfg_err_corrected    (cfg_err_corrected),
    .cfg_err_uncorrectable(cfg_err_uncorrectable),
    .cfg_init_done        (cfg_init_done),
    .cfg_idle             (cfg_idle)
  );

  typedef struct {
    bit [2:0]  op;
    bit [3:0]  cluster;
    bit [7:0]  set;
    bit [29:0] tag;
    bit [1:0]  rrpv;
  } request_t;

  sf_bank_model    model;
  bit              ring_valid [RING];
  sf_bank_result_t ring_result [RING];
  string           ring_label [RING];
  int              in_flight = 0;
  int              owed = 0;
  bit [1:0]        dues_held = '0;
  bit [31:0]       random_state;
  bit [23:0]       tag_count = 24'd1;
  bit              pred_next_valid = 1'b0;
  bit [1:0]        pred_next = '0;
  bit              release_next = 1'b0;
  bit              inject_next = 1'b0;
  int              inject_next_way = 0;
  bit              inject_next_double = 1'b0;
  sf_bank_result_t last_result;
  int              last_sent_cycle = 0;

  // Lines held in the filler sets, oldest first
  bit [7:0]  filler_set [$];
  bit [29:0] filler_tag [$];
  bit [3:0]  filler_cluster [$];
  int        filler_next = 0;

  // Sets of each case, by combination of target and probe positions
  int combo_target [COMBOS];
  int combo_probe [COMBOS];

  // Tallies for the summary and the stimulus checks
  int lookups = 0;
  int writes = 0;
  int bursts = 0;
  int back_invalidations = 0;
  int training_events = 0;
  int poisoned_answers = 0;
  int corrected_answers = 0;
  int depth_way [7][WAYS];
  int depth_cluster_present [7][CLUSTERS];
  int depth_cluster_absent [7][CLUSTERS];
  int depth_probe [7][PROBE_KINDS];
  int depth_error [7];
  int way9_depth [7];
  int unpushed_deepest = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int high, int low = 0);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Tags are never reused within a run
  function automatic bit [29:0] fresh_tag();
    tag_count++;
    return {6'(seed), tag_count};
  endfunction

  function automatic bit [11:0] signature(bit [7:0] set, bit [29:0] tag);
    return tag[11:0] ^ {set, 4'd0};
  endfunction

  function automatic bit is_allocating(bit [2:0] op);
    return op == BOP_READ_SHARED || op == BOP_READ_UNIQUE;
  endfunction

  function automatic request_t make_request(bit [2:0] op, int cluster, int set, bit [29:0] tag, bit [1:0] rrpv = 2'd2);
    request_t request;
    request.op = op;
    request.cluster = 4'(cluster);
    request.set = 8'(set);
    request.tag = tag;
    request.rrpv = rrpv;
    return request;
  endfunction

  function automatic string result_text(sf_bank_result_t result);
    string text;
    text = $sformatf("hit %b presence %h snoop %h status %h writes %b", result.hit, result.presence,
                     result.snoop, result.status, result.writes);
    if (result.bi_valid) begin
      text = {text, $sformatf(" bi set %0d tag %h presence %h reason %0d", result.bi_set, result.bi_tag,
                              result.bi_presence, result.bi_reason)};
    end
    if (result.trn_valid) begin
      text = {text, $sformatf(" training %h up %b", result.trn_sig, result.trn_up)};
    end
    return text;
  endfunction

  // Compare the outputs of this cycle with the model's answer
  task automatic check_outputs();
    sf_bank_result_t want;
    sf_bank_result_t got;
    int              index;
    bit              same;
    index = cycle % RING;
    got = '{default: 0};
    got.hit = rsp_hit;
    got.presence = rsp_presence;
    got.snoop = rsp_snoop;
    got.status = rsp_status;
    got.bi_valid = bi_valid;
    got.bi_set = bi_set;
    got.bi_tag = bi_tag;
    got.bi_presence = bi_presence;
    got.bi_reason = bi_reason;
    got.trn_valid = trn_valid;
    got.trn_sig = trn_sig;
    got.trn_up = trn_up;
    got.writes = req_write_due;
    if (!ring_valid[index]) begin
      if (rsp_valid !== 1'b0 || bi_valid !== 1'b0 || trn_valid !== 1'b0 || req_write_due !== 1'b0) begin
        fail($sformatf("output with no lookup due: rsp %b bi %b trn %b write due %b", rsp_valid, bi_valid, trn_valid,
                       req_write_due));
      end
      return;
    end
    want = ring_result[index];
    ring_valid[index] = 1'b0;
    in_flight--;
    if (rsp_valid !== 1'b1 || $isunknown({rsp_hit, rsp_presence, rsp_snoop, rsp_status, bi_valid, trn_valid,
                                          req_write_due})) begin
      fail($sformatf("%s: no clean response in its cycle (rsp_valid %b)", ring_label[index], rsp_valid));
    end
    same = got.hit == want.hit && got.presence == want.presence && got.snoop == want.snoop
      && got.status == want.status && got.writes == want.writes
      && got.bi_valid == want.bi_valid && got.trn_valid == want.trn_valid;
    if (same && want.bi_valid) begin
      same = got.bi_set == want.bi_set && got.bi_tag == want.bi_tag
        && got.bi_presence == want.bi_presence && got.bi_reason == want.bi_reason;
    end
    if (same && want.trn_valid) begin
      same = got.trn_sig == want.trn_sig && got.trn_up == want.trn_up;
    end
    if (!same) begin
      fail($sformatf("%s: %s, expected %s", ring_label[index], result_text(got), result_text(want)));
    end
  endtask

  // Run one cycle: check the outputs, count owed write slots as the top
  // does, and drive the request if no slot is owed. A pulse is registered at
  // the next edge and the issue decision of that cycle reaches the pins an
  // edge later, so each pulse owes an idle cycle at the pins from the second
  // cycle after it on.
  task automatic step(input bit want, input request_t request, input string label, output bit sent);
    sf_bank_result_t result;
    int              index;
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    end
    check_outputs();
    owed += dues_held[1] ? 1 : 0;
    dues_held = {dues_held[0], req_write_due === 1'b1};

    // Drive the prediction of the last cycle's request
    pred_rrpv = pred_next_valid ? pred_next : 2'(random_word());

    // Release a victim or arm an injection, only while no lookup is in flight
    bi_release = release_next;
    if (release_next) begin
      model.release_victim();
      release_next = 1'b0;
    end
    inject_valid = inject_next;
    inject_way = inject_next ? 4'(inject_next_way) : 4'(random_word());
    inject_double = inject_next ? inject_next_double : 1'(random_word());
    if (inject_next) begin
      if (cfg_idle !== 1'b1) begin
        fail("bench error, injection armed while the bank is busy");
      end
      model.arm_injection(inject_next_way, inject_next_double);
      inject_next = 1'b0;
    end

    // Issue the request unless a write slot is owed
    sent = 1'b0;
    if (owed > 0) begin
      owed--;
    end else if (want) begin
      if (is_allocating(request.op) && model.victim_count() >= VICTIM_DEPTH) begin
        fail("bench error, an allocating lookup with every victim slot taken");
      end
      result = model.lookup(request.op, request.cluster, request.set, request.tag, signature(request.set, request.tag),
                            request.rrpv);
      index = (cycle + LATENCY) % RING;
      ring_valid[index] = 1'b1;
      ring_result[index] = result;
      ring_label[index] = $sformatf("%s (op %0d cluster %0d set %0d tag %h, sent in cycle %0d)", label, request.op,
                                    request.cluster, request.set, request.tag, cycle);
      in_flight++;
      last_result = result;
      last_sent_cycle = cycle;
      sent = 1'b1;
      lookups++;
      writes += result.writes ? 1 : 0;
      back_invalidations += result.bi_valid ? 1 : 0;
      training_events += result.trn_valid ? 1 : 0;
      poisoned_answers += result.status[ST_BIT_POISONED] ? 1 : 0;
      corrected_answers += result.status[ST_BIT_CORRECTED] ? 1 : 0;
    end

    // Drive the pins, with noise on an idle cycle
    req_valid = sent;
    req_op = sent ? request.op : 3'(random_word());
    req_cluster = sent ? request.cluster : 4'(random_word());
    req_set = sent ? request.set : 8'(random_word());
    req_tag = sent ? request.tag : 30'(random_word());
    req_sig = sent ? signature(request.set, request.tag) : 12'(random_word());
    pred_next_valid = sent;
    pred_next = request.rrpv;
  endtask

  task automatic idle(int cycles);
    request_t none;
    bit       sent;
    none = make_request(BOP_QUERY, 0, 0, '0);
    repeat (cycles) begin
      step(1'b0, none, "", sent);
    end
  endtask

  // Send one lookup, after any write slots owed
  task automatic send(request_t request, string label);
    bit sent;
    int tries;
    tries = 0;
    do begin
      step(1'b1, request, label, sent);
      tries++;
      if (tries > 16) begin
        fail($sformatf("bench error, %s waited %0d cycles for issue", label, tries));
      end
    end while (!sent);
  endtask

  // Wait until every answer has come, the write queue is empty and the
  // history has let go of its last write, then check the counts and release
  // every held victim
  task automatic quiet();
    int waited;
    waited = 0;
    idle(1);
    while (in_flight > 0 || owed > 0 || dues_held != '0 || cfg_idle !== 1'b1) begin
      idle(1);
      waited++;
      if (waited > QUIET_LIMIT) begin
        fail($sformatf("bank not idle %0d cycles after the last lookup", QUIET_LIMIT));
      end
    end
    idle(3);
    if (cfg_err_corrected !== model.err_corrected() || cfg_err_uncorrectable !== model.err_uncorrectable()) begin
      fail($sformatf("error counts corrected %0d uncorrectable %0d, expected %0d and %0d", cfg_err_corrected,
                     cfg_err_uncorrectable, model.err_corrected(), model.err_uncorrectable()));
    end
    while (model.victim_count() > 0) begin
      release_next = 1'b1;
      idle(2);
    end
    idle(1);
  endtask

  // Reset the bank and the model and wait for the initialization sweep
  task automatic reset_bank(bit [1:0] select);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    sample_select = select;
    repeat (6) begin
      @(negedge clk);
      cycle++;
    end
    model.reset();
    model.configure(16'h0000, select);
    foreach (ring_valid[i]) begin
      ring_valid[i] = 1'b0;
    end
    in_flight = 0;
    owed = 0;
    dues_held = '0;
    rst_n = 1'b1;
    waited = 0;
    while (cfg_init_done !== 1'b1) begin
      @(negedge clk);
      cycle++;
      waited++;
      if (waited > INIT_LIMIT) begin
        fail("cfg_init_done did not rise after reset");
      end
    end
    $display("cycle %0d: initialization done, sampled sets are those with set[1:0] = %0d", cycle, select);
  endtask

  // Lines and ways of the model
  function automatic int find_way(int set, bit [29:0] tag);
    for (int way = 0; way < WAYS; way++) begin
      if (model.entry_valid(set, way) && model.entry_tag[set][way] == tag) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_free(int set);
    for (int way = 0; way < WAYS; way++) begin
      if (model.entry_state[set][way] == STATE_INVALID) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_present(bit [15:0] presence);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (presence[cluster]) begin
        return cluster;
      end
    end
    return -1;
  endfunction

  // Next cluster from start on that is absent from the presence
  function automatic int next_absent(bit [15:0] presence, int start);
    for (int step_count = 0; step_count < CLUSTERS; step_count++) begin
      if (!presence[(start + step_count) % CLUSTERS]) begin
        return (start + step_count) % CLUSTERS;
      end
    end
    return -1;
  endfunction

  // Writing lookup in the filler sets: an allocation of a new line, or the
  // eviction notice of the only holder of an old one
  function automatic request_t filler_request();
    request_t request;
    int       set;
    if (filler_set.size() >= FILLER_LIVE || (filler_set.size() > 0 && random_range(99) < 35)) begin
      request = make_request(BOP_EVICT, filler_cluster[0], filler_set[0], filler_tag[0]);
      void'(filler_set.pop_front());
      void'(filler_tag.pop_front());
      void'(filler_cluster.pop_front());
      return request;
    end
    do begin
      set = SETS - FILLER_SETS + filler_next;
      filler_next = (filler_next + 1) % FILLER_SETS;
    end while (lowest_free(set) < 0);
    request = make_request(random_range(1) ? BOP_READ_UNIQUE : BOP_READ_SHARED, random_range(15), set, fresh_tag(),
                           2'(random_range(3, 1)));
    filler_set.push_back(request.set);
    filler_tag.push_back(request.tag);
    filler_cluster.push_back(request.cluster);
    return request;
  endfunction

  // Target lookup: a write of one way of the set
  function automatic request_t target_request(int kind, int set, int way, int cluster, output int written_way);
    bit [15:0] presence;
    bit [29:0] tag;
    int        holder;
    written_way = way;
    presence = model.entry_presence[set][way];
    tag = model.entry_tag[set][way];
    case (kind)
      TARGET_ALLOCATE: begin
        written_way = lowest_free(set);
        return make_request((cluster % 2 == 0) ? BOP_READ_SHARED : BOP_READ_UNIQUE, cluster, set, fresh_tag(),
                            2'(random_range(3, 1)));
      end
      TARGET_SHARE: begin
        if (presence[cluster]) begin
          cluster = next_absent(presence, cluster);
        end
        return make_request(BOP_READ_SHARED, cluster, set, tag);
      end
      TARGET_UNIQUE: begin
        if (presence == (16'h1 << cluster)) begin
          cluster = (cluster + 1) % CLUSTERS;
        end
        return make_request(BOP_READ_UNIQUE, cluster, set, tag);
      end
      TARGET_EVICT_PART: begin
        holder = lowest_present(presence);
        return make_request(BOP_EVICT, holder, set, tag);
      end
      TARGET_FREE: begin
        return make_request(BOP_INVALIDATE, cluster, set, tag);
      end
      TARGET_VICTIM: begin
        written_way = -1;
        return make_request(BOP_READ_SHARED, cluster, set, fresh_tag(), 2'(random_range(3)));
      end
      TARGET_REREAD: begin
        return make_request(BOP_READ_SHARED, cluster, set, tag);
      end
      default: begin
        return make_request(BOP_QUERY, cluster, set, fresh_tag());
      end
    endcase
  endfunction

  // Probe lookup of the set while the target's write is queued
  function automatic request_t probe_request(int kind, int set, bit [29:0] tag, int cluster);
    case (kind)
      PROBE_READ_SHARED: return make_request(BOP_READ_SHARED, cluster, set, tag);
      PROBE_READ_UNIQUE: return make_request(BOP_READ_UNIQUE, cluster, set, tag);
      PROBE_EVICT: return make_request(BOP_EVICT, cluster, set, tag);
      PROBE_QUERY: return make_request(BOP_QUERY, cluster, set, tag);
      PROBE_INVALIDATE: return make_request(BOP_INVALIDATE, cluster, set, tag);
      PROBE_ALLOCATE: return make_request((cluster % 2 == 0) ? BOP_READ_UNIQUE : BOP_READ_SHARED, cluster, set,
                                          fresh_tag(), 2'(random_range(3)));
      PROBE_VICTIM_QUERY: begin
        if (model.victim_count() > 0) begin
          return make_request(BOP_QUERY, cluster, set, model.victim_tag[model.victim_count() - 1]);
        end
        return make_request(BOP_QUERY, cluster, set, tag);
      end
      default: return make_request(BOP_QUERY, cluster, set, fresh_tag());
    endcase
  endfunction

  // One burst from a quiet bank: eight lookups in consecutive cycles, the
  // target at position target_at and the probe at probe_at, every other one a
  // writing lookup elsewhere. The first write slot is owed in the ninth cycle,
  // so every entry stays queued as long as the contract allows. The probe
  // meets the target's update right behind it (depth 0), in the B4 register
  // (depth 1) or in write queue slot depth - 2, at most slot 4 with the
  // target seven lookups ahead. The lookup two ahead of the probe pushes the
  // target's update one stage on as the probe passes B3, unless plain_before
  // makes it a lookup that writes nothing.
  task automatic burst(int target_at, int probe_at, int target_kind, int probe_kind, int set, int way,
                       int target_cluster, int probe_cluster, bit probe_present, bit plain_before, string label);
    request_t  request;
    int        written_way;
    int        depth;
    bit [29:0] tag;
    bit [15:0] presence;
    int        start;
    if (way < 0) begin
      fail($sformatf("bench error, %s: no way to write", label));
    end
    tag = model.entry_tag[set][way];
    written_way = way;
    start = cycle + 1;
    if (plain_before && probe_at - target_at < 3) begin
      plain_before = 1'b0;
    end
    for (int position = 0; position < BURST; position++) begin
      if (position == target_at) begin
        request = target_request(target_kind, set, way, target_cluster, written_way);
        if (target_kind == TARGET_ALLOCATE || target_kind == TARGET_VICTIM) begin
          tag = request.tag;
        end
        send(request, $sformatf("%s, target", label));
        if (!last_result.writes) begin
          fail($sformatf("bench error, %s: target wrote nothing", label));
        end
        if (written_way < 0) begin
          written_way = model.last_lookup_way();
        end
      end else if (position == probe_at) begin
        presence = (written_way >= 0) ? model.entry_presence[set][written_way] : 16'h0;
        if (probe_present && presence != 16'h0 && !presence[probe_cluster]) begin
          probe_cluster = lowest_present(presence);
        end
        if (!probe_present && presence[probe_cluster]) begin
          probe_cluster = next_absent(presence, probe_cluster);
        end
        if (probe_cluster < 0) begin
          probe_cluster = 0;
        end
        request = probe_request(probe_kind, set, tag, probe_cluster);
        send(request, $sformatf("%s, probe", label));

        // Count what the probe met
        depth = probe_at - target_at - 1;
        if (depth == 6 && plain_before) begin
          unpushed_deepest++;
        end
        if (written_way >= 0) begin
          depth_way[depth][written_way]++;
          way9_depth[depth] += (written_way == 9) ? 1 : 0;
        end
        if (presence[probe_cluster]) begin
          depth_cluster_present[depth][probe_cluster]++;
        end else begin
          depth_cluster_absent[depth][probe_cluster]++;
        end
        depth_probe[depth][probe_kind]++;
        depth_error[depth] += (target_kind == TARGET_FIND_ERROR) ? 1 : 0;
      end else if (plain_before && position == probe_at - 2) begin
        send(make_request(BOP_QUERY, random_range(15), SETS - FILLER_SETS + random_range(FILLER_SETS - 1), fresh_tag()),
             $sformatf("%s, lookup %0d elsewhere that writes nothing", label, position));
        if (last_result.writes) begin
          fail($sformatf("bench error, %s: lookup %0d elsewhere wrote", label, position));
        end
      end else begin
        send(filler_request(), $sformatf("%s, lookup %0d elsewhere", label, position));
        if (!last_result.writes) begin
          fail($sformatf("bench error, %s: lookup %0d elsewhere wrote nothing", label, position));
        end
      end
      if (last_sent_cycle != start + position) begin
        fail($sformatf("bench error, %s: lookup %0d not sent in its cycle", label, position));
      end
    end
    bursts++;
    quiet();
  endtask

  // Combinations of target and probe positions, deepest first
  task automatic make_combos();
    int number;
    number = 0;
    for (int distance = 7; distance >= 1; distance--) begin
      for (int target_at = 0; target_at + distance < BURST; target_at++) begin
        combo_target[number] = target_at;
        combo_probe[number] = target_at + distance;
        number++;
      end
    end
  endtask

  function automatic int combo_set(int combo, int part);
    return part * 64 + combo * 2 + ((combo % 4 == 0) ? 1 : 0);
  endfunction

  // Allocate into every free way of a set, each line for its own cluster
  task automatic refill(int set, int cluster);
    if (lowest_free(set) >= 0) begin
      while (lowest_free(set) >= 0) begin
        send(make_request(BOP_READ_SHARED, (cluster + lowest_free(set)) % CLUSTERS, set, fresh_tag(),
                          2'(random_range(3, 1))), $sformatf("refill of set %0d", set));
      end
      quiet();
    end
  endtask

  // First way from start on that holds a line, with the cluster absent
  // (absent set) or not its only holder
  function automatic int pick_way(int set, int start, int cluster, bit absent);
    int way;
    for (int offset = 0; offset < WAYS; offset++) begin
      way = (start + offset) % WAYS;
      if (model.entry_valid(set, way)) begin
        if (absent ? !model.entry_presence[set][way][cluster]
                   : model.entry_presence[set][way] != (16'h1 << cluster)) begin
          return way;
        end
      end
    end
    return -1;
  endfunction

  // Fill each way of a set in turn and look up every new line while its
  // write is queued; then update each way's line and look it up again; then
  // free each line and allocate into its way while the free is queued
  task automatic run_stages();
    int set;
    int cluster;
    int probe_kind;
    int kind;
    bit present;
    bit plain;
    for (int combo = 0; combo < COMBOS; combo++) begin
      set = combo_set(combo, 0);
      for (int way = 0; way < WAYS; way++) begin
        cluster = (way + combo) % CLUSTERS;
        present = ((way + combo) % 3) != 0;
        plain = (way % 4) == 3;
        case ((way + combo) % 6)
          0: probe_kind = PROBE_READ_SHARED;
          1: probe_kind = PROBE_READ_UNIQUE;
          2: probe_kind = PROBE_EVICT;
          3: probe_kind = PROBE_QUERY;
          4: probe_kind = PROBE_READ_SHARED;
          default: probe_kind = PROBE_MISS;
        endcase
        if (probe_kind == PROBE_EVICT) begin
          present = 1'b0;
        end
        burst(combo_target[combo], combo_probe[combo], TARGET_ALLOCATE, probe_kind, set, way, cluster,
              (cluster + way % 2) % CLUSTERS, present, plain, $sformatf("new line in way %0d", way));
      end
      if (lowest_free(set) >= 0) begin
        fail($sformatf("bench error, set %0d not full after its allocations", set));
      end
      for (int way = 0; way < WAYS; way++) begin
        cluster = (way * 5 + combo) % CLUSTERS;
        kind = ((way + combo) % 3 == 0) ? TARGET_UNIQUE : TARGET_SHARE;
        if ($countones(model.entry_presence[set][way]) > 1 && (way + combo) % 2 == 0) begin
          kind = TARGET_EVICT_PART;
        end
        case ((way + 2 * combo) % 4)
          0: probe_kind = PROBE_READ_SHARED;
          1: probe_kind = PROBE_READ_UNIQUE;
          2: probe_kind = PROBE_QUERY;
          default: probe_kind = PROBE_EVICT;
        endcase
        burst(combo_target[combo], combo_probe[combo], kind, probe_kind, set, way, cluster, (cluster + 3) % CLUSTERS,
              (way % 2) == 0, (way % 4) < 2, $sformatf("update of way %0d", way));
        refill(set, cluster);
      end
      for (int way = 0; way < WAYS; way++) begin
        cluster = (way * 3 + combo) % CLUSTERS;
        probe_kind = ((way + combo) % 2 == 0) ? PROBE_ALLOCATE : PROBE_READ_SHARED;
        burst(combo_target[combo], combo_probe[combo], TARGET_FREE, probe_kind, set, way, cluster,
              (cluster + 1) % CLUSTERS, 1'b0, (way % 4) == 2, $sformatf("free of way %0d", way));
        refill(set, cluster);
      end
      $display("cycle %0d: positions %0d and %0d done in set %0d, %0d bursts so far", cycle, combo_target[combo],
               combo_probe[combo], set, bursts);
    end
  endtask

  // Every cluster, present alone, present with others and absent, with each
  // kind of lookup, against a write at every depth of the queue
  task automatic run_clusters();
    int set;
    int probe_kind;
    int way;
    int other;
    bit plain;
    for (int combo = 0; combo < COMBOS; combo++) begin
      set = combo_set(combo, 1);
      refill(set, combo % CLUSTERS);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        for (int variant = 0; variant < 5; variant++) begin
          other = (cluster + 5 + variant) % CLUSTERS;
          plain = ((cluster + variant) % 3) == 2;
          case (variant)
            0: probe_kind = PROBE_READ_SHARED;
            1: probe_kind = PROBE_READ_UNIQUE;
            2: probe_kind = PROBE_EVICT;
            3: probe_kind = PROBE_QUERY;
            default: probe_kind = PROBE_INVALIDATE;
          endcase

          // Cluster alone in the line
          way = pick_way(set, cluster + variant * 3 + combo, cluster, 1'b0);
          burst(combo_target[combo], combo_probe[combo], TARGET_UNIQUE, probe_kind, set, way, cluster, cluster, 1'b1,
                plain, $sformatf("cluster %0d alone in way %0d", cluster, way));
          refill(set, other);

          // Cluster sharing the line
          way = pick_way(set, cluster + variant * 5 + combo, cluster, 1'b1);
          burst(combo_target[combo], combo_probe[combo], TARGET_SHARE, probe_kind, set, way, cluster, cluster, 1'b1,
                plain, $sformatf("cluster %0d shared in way %0d", cluster, way));
          refill(set, other);

          // Cluster absent from the line
          if (combo < 12 || (cluster + combo) % 2 == 0) begin
            way = pick_way(set, cluster + variant * 7 + combo, other, 1'b0);
            burst(combo_target[combo], combo_probe[combo], TARGET_UNIQUE, probe_kind, set, way, other, cluster, 1'b0,
                  plain, $sformatf("cluster %0d absent from way %0d", cluster, way));
            refill(set, other);
          end
        end
      end
      $display("cycle %0d: positions %0d and %0d done in set %0d, %0d bursts so far", cycle, combo_target[combo],
               combo_probe[combo], set, bursts);
    end
  endtask

  // Allocations into full sets with their victims, and single and double
  // errors found after the write that stored them has reached its macro,
  // each set looked up again while the poison or scrub write is queued
  task automatic run_errors();
    int set;
    int way;
    int cluster;
    int probe_kind;
    int holder;
    bit double_error;
    for (int combo = 0; combo < COMBOS; combo++) begin
      set = combo_set(combo, 1);
      refill(set, combo % CLUSTERS);

      // Victims at every depth
      for (int number = 0; number < 8; number++) begin
        cluster = (number * 7 + combo) % CLUSTERS;
        case (number % 4)
          0: probe_kind = PROBE_VICTIM_QUERY;
          1: probe_kind = PROBE_ALLOCATE;
          2: probe_kind = PROBE_READ_SHARED;
          default: probe_kind = PROBE_READ_UNIQUE;
        endcase
        burst(combo_target[combo], combo_probe[combo], TARGET_VICTIM, probe_kind, set, 0, cluster,
              (cluster + 2) % CLUSTERS, number % 2 == 0, number % 3 == 1, $sformatf("victim %0d", number));
      end

      // Errors in each way, poisons in a set of their own
      set = combo_set(combo, 2);
      refill(set, (combo + 1) % CLUSTERS);
      for (int step_count = 0; step_count < WAYS; step_count++) begin
        way = (step_count * 5 + combo) % WAYS;
        double_error = ((step_count + combo) % 3) != 0;
        cluster = (step_count + combo) % CLUSTERS;
        holder = next_absent(model.entry_presence[set][way], cluster);
        if (!model.entry_valid(set, way) || holder < 0) begin
          continue;
        end

        // Store the error with a write of the way, then let it reach the macro
        inject_next = 1'b1;
        inject_next_way = way;
        inject_next_double = double_error;
        idle(1);
        send(make_request(BOP_READ_SHARED, holder, set, model.entry_tag[set][way]),
             $sformatf("write of way %0d that stores the error", way));
        if (model.last_injected_set() != set) begin
          fail($sformatf("bench error, injection into way %0d of set %0d did not take", way, set));
        end
        quiet();

        // Find it, and look the set up while the poison or scrub is queued
        case (step_count % 5)
          0: probe_kind = PROBE_MISS;
          1: probe_kind = PROBE_ALLOCATE;
          2: probe_kind = PROBE_READ_SHARED;
          3: probe_kind = PROBE_QUERY;
          default: probe_kind = PROBE_INVALIDATE;
        endcase
        burst(combo_target[combo], combo_probe[combo], TARGET_FIND_ERROR, probe_kind, set, way, cluster,
              (cluster + 4) % CLUSTERS, step_count % 2 == 0, step_count % 4 == 3,
              $sformatf("%s error in way %0d", double_error ? "double" : "single", way));
      end
      $display("cycle %0d: positions %0d and %0d done, %0d bursts so far", cycle, combo_target[combo],
               combo_probe[combo], bursts);
    end
  endtask

  // Random bursts over a few sets, with updates of one set at several depths
  // at once and lookups that write nothing in between
  task automatic run_random();
    int        sets [6];
    request_t  request;
    int        set;
    int        way;
    int        length;
    int        choice;
    foreach (sets[i]) begin
      sets[i] = combo_set(i, 2) + 1;
      refill(sets[i], i);
    end
    for (int number = 0; number < 900; number++) begin
      length = random_range(12, 1);
      for (int position = 0; position < length; position++) begin
        set = sets[random_range($size(sets) - 1)];
        way = random_range(WAYS - 1);
        choice = random_range(99);
        if (choice < 25) begin
          request = filler_request();
        end else if (choice < 70 || !model.entry_valid(set, way)) begin
          if (!model.entry_valid(set, way)) begin
            request = make_request(BOP_READ_SHARED, random_range(15), set, fresh_tag(), 2'(random_range(3)));
          end else begin
            request = make_request(3'(random_range(4)), random_range(15), set, model.entry_tag[set][way]);
            if (request.op == BOP_EVICT && random_range(1) == 1) begin
              request.cluster = 4'(lowest_present(model.entry_presence[set][way]));
            end
          end
        end else if (choice < 80) begin
          request = make_request(BOP_READ_UNIQUE, random_range(15), set, fresh_tag(), 2'(random_range(3)));
        end else if (choice < 90 && model.victim_count() > 0) begin
          request = make_request(BOP_QUERY, random_range(15), model.victim_set[model.victim_count() - 1],
                                 model.victim_tag[model.victim_count() - 1]);
        end else begin
          request = make_request(BOP_QUERY, random_range(15), set, fresh_tag());
        end
        if (is_allocating(request.op) && model.victim_count() >= VICTIM_DEPTH - 1) begin
          request.op = BOP_QUERY;
        end
        send(request, $sformatf("random burst %0d, lookup %0d", number, position));
        if (random_range(99) < 8) begin
          idle(random_range(2, 1));
        end
      end
      if (random_range(99) < 50 || model.victim_count() > 4) begin
        quiet();
      end
      if (number % 150 == 149) begin
        $display("cycle %0d: %0d random bursts, %0d lookups", cycle, number + 1, lookups);
      end
    end
    quiet();
  endtask

  // Fail a run whose stimulus missed a case it exists for
  task automatic require_depths(bit ways, bit clusters);
    int probes;
    for (int depth = 0; depth <= 6; depth++) begin
      probes = 0;
      for (int kind = 0; kind < PROBE_KINDS; kind++) begin
        probes += depth_probe[depth][kind];
      end
      if (probes == 0) begin
        fail($sformatf("stimulus check: no probe at depth %0d", depth));
      end
      for (int index = 0; index < WAYS; index++) begin
        if (ways && depth_way[depth][index] == 0) begin
          fail($sformatf("stimulus check: way %0d never probed at depth %0d", index, depth));
        end
        if (clusters && (depth_cluster_present[depth][index] == 0 || depth_cluster_absent[depth][index] == 0)) begin
          fail($sformatf("stimulus check: cluster %0d not probed both present and absent at depth %0d", index, depth));
        end
      end
    end
  endtask

  task automatic summary();
    string text;
    $display("summary: %0d bursts, %0d lookups, %0d writes, %0d back-invalidations, %0d training events", bursts,
             lookups, writes, back_invalidations, training_events);
    $display("summary: %0d poisoned and %0d corrected answers, counts %0d corrected and %0d uncorrectable",
             poisoned_answers, corrected_answers, cfg_err_corrected, cfg_err_uncorrectable);
    $display("summary: %0d probes at slot 4 with the update not pushed on", unpushed_deepest);
    for (int depth = 0; depth <= 6; depth++) begin
      text = "";
      for (int kind = 0; kind < PROBE_KINDS; kind++) begin
        text = {text, $sformatf(" %0d", depth_probe[depth][kind])};
      end
      $display("summary: probes %s by kind:%s, way 9 %0d, errors %0d",
               (depth == 0) ? "right behind the target" : (depth == 1) ? "at the B4 register"
                                                        : $sformatf("at slot %0d", depth - 2),
               text, way9_depth[depth], depth_error[depth]);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "stages";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0003);
    model = new();
    make_combos();
    foreach (depth_way[depth, index]) begin
      depth_way[depth][index] = 0;
      depth_cluster_present[depth][index] = 0;
      depth_cluster_absent[depth][index] = 0;
    end
    foreach (depth_probe[depth, kind]) begin
      depth_probe[depth][kind] = 0;
    end
    foreach (depth_error[depth]) begin
      depth_error[depth] = 0;
      way9_depth[depth] = 0;
    end
    $display("run %s, seed %0d, period %0.3f ns", test, seed, period_ns);
    reset_bank(2'(seed));

    case (test)
      "stages": begin
        run_stages();
        require_depths(1'b1, 1'b0);
      end
      "clusters": begin
        run_clusters();
        require_depths(1'b0, 1'b1);
      end
      "errors": begin
        run_errors();
        for (int depth = 0; depth <= 6; depth++) begin
          if (depth_error[depth] == 0) begin
            fail($sformatf("stimulus check: no error found at depth %0d", depth - 1));
          end
        end
      end
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
