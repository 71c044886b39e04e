// Bank testbench engine

class sf_bank_tb_engine;

    // Reference model and bench state
    virtual sf_bank_tb_if vif;
    sf_bank_model model;
    string        test_name = "";
    int           seed = 1;
    bit [31:0]    random_state = 32'h1234_5678;
    longint       cycle_count = 0;
    bit           failed = 1'b0;

    expect_t      expect_ring [RING];
    bit           issued_ring [RING];
    request_t     issued_request_ring [RING];
    bit           released_ring [RING];
    bit [7:0]     released_set_ring [RING];
    bit [29:0]    released_tag_ring [RING];
    bit [15:0]    corrected_ring [RING];
    bit [15:0]    uncorrectable_ring [RING];
    int           due_min_ring [RING];
    int           due_max_ring [RING];

    // Top's write-slot registers
    int           due_q = 0;
    int           owed = 0;
    bit           block_issue = 1'b0;
    int           owed_peak = 0;

    // Write-due accounting
    longint       due_low = 0;
    longint       due_high = 0;
    longint       due_seen = 0;

    // Top's victim reservations and the credit model
    int           held = 0;
    int           reserved = 0;
    longint       credit_time [$];
    bit           withhold = 1'b0;
    int           credit_delay_min = 4;
    int           credit_delay_max = 16;
    longint       last_credit_time = 0;

    // Reset and initialization tracking
    bit           judging = 1'b0;
    bit           in_reset = 1'b1;
    bit           bank_ready = 1'b0;
    longint       reset_assert_cycle = 0;
    longint       reset_release_cycle = 0;
    longint       init_done_cycle = 0;

    // Idle tracking
    longint       last_issue_cycle = -100;
    bit           idle_settled = 1'b0;

    // Inputs for the next cycle
    bit           inject_request = 1'b0;
    int           inject_request_way = 0;
    bit           inject_request_double = 1'b0;
    bit           pred_pending = 1'b0;
    bit [1:0]     pred_pending_value = '0;

    // Address pools
    bit [7:0]     pool_set [$];
    bit [29:0]    pool_tag [256][$];
    bit [3:0]     cluster_map [16];
    longint       quiet_until [256];
    longint       last_set_cycle [256];
    bit [29:0]    fresh_tag_next = 30'h0100_0000;
    int           last_injected_set = -1;
    bit [29:0]    last_injected_tag = '0;
    int           quiet_cycles = 0;
    sf_bank_result_t last_result;
    bit           cycle_open = 1'b0;

    // Statistics
    longint       lookup_count = 0;
    longint       hit_count = 0;
    longint       bi_count = 0;
    longint       train_count = 0;
    longint       write_count = 0;
    longint       poisoned_answers = 0;
    longint       corrected_answers = 0;
    longint       pending_answers = 0;
    longint       gap_count [MAX_GAP + 1];
    longint       blocked_cycles = 0;
    longint       reservation_stalls = 0;

    function new(virtual sf_bank_tb_if vif);
      this.vif = vif;
    endfunction

    // Pick the run
    task run();
      real period_ns;
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_state = (seed == 0) ? 32'h1234_5678 : 32'(seed) * 32'h9e37_79b9;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "random";
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.952;
      end
      model = new();
      for (int i = 0; i < RING; i++) begin
        expect_ring[i].valid = 1'b0;
        expect_ring[i].optional = 1'b0;
      end
      for (int g = 0; g <= MAX_GAP; g++) begin
        gap_count[g] = 0;
      end
      for (int c = 0; c < 16; c++) begin
        cluster_map[c] = 4'(c);
      end
      clear_bench_state();
      $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "random": test_random();
        "collide": test_collide();
        "misses": test_misses();
        "promotion": test_promotion();
        "victims": test_victims();
        "errors": test_errors();
        "way_disable": test_way_disable();
        "sampler": test_sampler();
        "reset": test_reset();
        "pipeline": test_pipeline();
        "rrpv_halves": test_rrpv_halves();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function void fail(string reason);
      if (failed) begin
        return;
      end
      failed = 1'b1;
      $display("cycle %0d: %s", cycle_count, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    endfunction

    function string request_text(request_t request);
      return $sformatf("op %0d cluster %0d set %0d tag %h sig %h rrpv %0d",
                       request.op, request.cluster, request.set, request.tag, request.sig, request.rrpv);
    endfunction

    function bit is_allocating(bit [2:0] op);
      return op == BOP_READ_SHARED || op == BOP_READ_UNIQUE;
    endfunction

    function int slot(longint cycle);
      return int'(cycle % RING);
    endfunction

    // Clear the top's registers and the bench's view of the bank
    function void clear_bench_state();
      for (int i = 0; i < RING; i++) begin
        issued_ring[i] = 1'b0;
        released_ring[i] = 1'b0;
        corrected_ring[i] = '0;
        uncorrectable_ring[i] = '0;
        due_min_ring[i] = 0;
        due_max_ring[i] = 0;
      end
      due_q = 0;
      owed = 0;
      block_issue = 1'b0;
      due_low = 0;
      due_high = 0;
      due_seen = 0;
      held = 0;
      reserved = 0;
      credit_time.delete();
      last_credit_time = 0;
      pred_pending = 1'b0;
      idle_settled = 1'b0;
      last_issue_cycle = -100;
      for (int s = 0; s < 256; s++) begin
        quiet_until[s] = 0;
        last_set_cycle[s] = -100;
      end
    endfunction

    // Compare the outputs of this cycle with the expectations
    function void check_outputs();
      expect_t   expected;
      bit        want_bi;
      bit        want_trn;
      bit [15:0] low;
      bit [15:0] high;
      string     context_text;

      expected = expect_ring[slot(cycle_count)];
      expect_ring[slot(cycle_count)].valid = 1'b0;
      if (!judging) begin
        return;
      end
      context_text = $sformatf("for request of cycle %0d (%s)", expected.issue_cycle, request_text(expected.request));

      // Response
      if (expected.valid && !expected.optional && vif.rsp_valid !== 1'b1) begin
        fail($sformatf("rsp_valid expected 1 got %b %s", vif.rsp_valid, context_text));
      end
      if (!expected.valid && vif.rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid expected 0 got %b", vif.rsp_valid));
      end
      if (expected.valid && vif.rsp_valid === 1'b1) begin
        if (vif.rsp_hit !== expected.result.hit) begin
          fail($sformatf("rsp_hit expected %b got %b %s", expected.result.hit, vif.rsp_hit, context_text));
        end
        if (vif.rsp_presence !== expected.result.presence) begin
          fail($sformatf("rsp_presence expected %h got %h %s", expected.result.presence, vif.rsp_presence, context_text));
        end
        if (vif.rsp_snoop !== expected.result.snoop) begin
          fail($sformatf("rsp_snoop expected %h got %h %s", expected.result.snoop, vif.rsp_snoop, context_text));
        end
        if (vif.rsp_status !== expected.result.status) begin
          fail($sformatf("rsp_status expected %h got %h %s", expected.result.status, vif.rsp_status, context_text));
        end
      end

      // Back-invalidation
      want_bi = expected.valid && expected.result.bi_valid;
      if (want_bi && !expected.optional && vif.bi_valid !== 1'b1) begin
        fail($sformatf("bi_valid expected 1 got %b (victim set %0d tag %h) %s",
                       vif.bi_valid, expected.result.bi_set, expected.result.bi_tag, context_text));
      end
      if (!want_bi && vif.bi_valid !== 1'b0) begin
        fail($sformatf("bi_valid expected 0 got %b (set %0d tag %h) %s", vif.bi_valid, vif.bi_set, vif.bi_tag,
                       expected.valid ? context_text : "with no request due"));
      end
      if (want_bi && vif.bi_valid === 1'b1) begin
        if (vif.bi_set !== expected.result.bi_set || vif.bi_tag !== expected.result.bi_tag) begin
          fail($sformatf("back-invalidation expected set %0d tag %h got set %0d tag %h %s",
                         expected.result.bi_set, expected.result.bi_tag, vif.bi_set, vif.bi_tag, context_text));
        end
        if (vif.bi_presence !== expected.result.bi_presence || vif.bi_reason !== expected.result.bi_reason) begin
          fail($sformatf("back-invalidation expected presence %h reason %0d got presence %h reason %0d %s",
                         expected.result.bi_presence, expected.result.bi_reason, vif.bi_presence, vif.bi_reason, context_text));
        end
      end

      // Training
      want_trn = expected.valid && expected.result.trn_valid;
      if (want_trn && !expected.optional && vif.trn_valid !== 1'b1) begin
        fail($sformatf("trn_valid expected 1 got %b (sig %h up %b) %s",
                       vif.trn_valid, expected.result.trn_sig, expected.result.trn_up, context_text));
      end
      if (!want_trn && vif.trn_valid !== 1'b0) begin
        fail($sformatf("trn_valid expected 0 got %b (sig %h up %b) %s", vif.trn_valid, vif.trn_sig, vif.trn_up,
                       expected.valid ? context_text : "with no request due"));
      end
      if (want_trn && vif.trn_valid === 1'b1) begin
        if (vif.trn_sig !== expected.result.trn_sig || vif.trn_up !== expected.result.trn_up) begin
          fail($sformatf("training expected sig %h up %b got sig %h up %b %s",
                         expected.result.trn_sig, expected.result.trn_up, vif.trn_sig, vif.trn_up, context_text));
        end
      end

      // Account the top's reservations as the result arrives
      if (expected.valid && !expected.optional) begin
        if (is_allocating(expected.request.op)) begin
          reserved--;
        end
        if (expected.result.bi_valid) begin
          held++;
          last_credit_time = credit_return_time();
          credit_time.push_back(last_credit_time);
        end
      end

      if (in_reset) begin
        return;
      end

      // Write-due pulses against the lookups that queued writes
      due_low += due_min_ring[slot(cycle_count)];
      due_high += due_max_ring[slot(cycle_count)];
      due_min_ring[slot(cycle_count)] = 0;
      due_max_ring[slot(cycle_count)] = 0;
      if (vif.req_write_due === 1'b1) begin
        due_seen++;
      end else if (vif.req_write_due !== 1'b0) begin
        fail($sformatf("req_write_due is %b", vif.req_write_due));
      end
      if (due_seen > due_high) begin
        fail($sformatf("req_write_due pulse %0d with only %0d writes queued", due_seen, due_high));
      end
      if (due_seen < due_low) begin
        fail($sformatf("req_write_due pulses %0d, expected at least %0d", due_seen, due_low));
      end

      if (!bank_ready) begin
        return;
      end

      // Error counters within the pipeline's window
      low = corrected_ring[slot(cycle_count - 8)];
      high = corrected_ring[slot(cycle_count - 4)];
      if (vif.cfg_err_corrected < low || vif.cfg_err_corrected > high) begin
        fail($sformatf("cfg_err_corrected %0d outside %0d to %0d", vif.cfg_err_corrected, low, high));
      end
      low = uncorrectable_ring[slot(cycle_count - 8)];
      high = uncorrectable_ring[slot(cycle_count - 4)];
      if (vif.cfg_err_uncorrectable < low || vif.cfg_err_uncorrectable > high) begin
        fail($sformatf("cfg_err_uncorrectable %0d outside %0d to %0d", vif.cfg_err_uncorrectable, low, high));
      end

      // Idle flag against the requests in flight
      for (int age = 2; age <= LATENCY; age++) begin
        if (issued_ring[slot(cycle_count - age)] && vif.cfg_idle !== 1'b0) begin
          fail($sformatf("cfg_idle high with the request of cycle %0d in the pipeline", cycle_count - age));
        end
      end
      if (vif.cfg_idle === 1'b1 && cycle_count - last_issue_cycle > LATENCY) begin
        idle_settled = 1'b1;
      end
      if (idle_settled && vif.cfg_idle !== 1'b1 && cycle_count - last_issue_cycle > 1) begin
        fail("cfg_idle fell with no request issued");
      end
      if (vif.cfg_init_done !== 1'b1) begin
        fail("cfg_init_done fell without a reset");
      end
    endfunction

    // Return cycle of the credit for a back-invalidation seen now, in send order
    function longint credit_return_time();
      longint when;
      when = cycle_count + random_range(credit_delay_max, credit_delay_min);
      if (when <= last_credit_time) begin
        when = last_credit_time + 1;
      end
      return when;
    endfunction

    // Hold the release while a lookup in flight matches the oldest victim
    function bit release_races();
      bit [7:0]  set;
      bit [29:0] tag;
      if (model.victim_count() == 0) begin
        return 1'b1;
      end
      set = model.victim_set[0];
      tag = model.victim_tag[0];
      for (int age = 1; age <= RELEASE_GUARD_BEFORE; age++) begin
        if (issued_ring[slot(cycle_count - age)] && issued_request_ring[slot(cycle_count - age)].set == set &&
            issued_request_ring[slot(cycle_count - age)].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Refuse a lookup of a victim released in the last few cycles
    function bit lookup_races(request_t request);
      for (int age = 0; age <= RELEASE_GUARD_AFTER; age++) begin
        if (released_ring[slot(cycle_count - age)] && released_set_ring[slot(cycle_count - age)] == request.set &&
            released_tag_ring[slot(cycle_count - age)] == request.tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction


    // Run one cycle: check, release credits, issue, update the top's registers
    task cycle(input bit want, input request_t request, output bit issued);
      sf_bank_result_t result;
      int              gap;
      int              late;
      int              early;
      bit              release_now;

      if (!cycle_open) begin
        @(negedge vif.clk);
        cycle_count++;
        check_outputs();
        if (in_reset) begin
          check_reset_outputs();
        end
      end
      cycle_open = 1'b0;
      issued = 1'b0;

      // Return credits as bi_release pulses
      release_now = 1'b0;
      released_ring[slot(cycle_count)] = 1'b0;
      if (bank_ready && !withhold && credit_time.size() > 0 && held > 0) begin
        if (credit_time[0] <= cycle_count && !release_races()) begin
          release_now = 1'b1;
          released_ring[slot(cycle_count)] = 1'b1;
          released_set_ring[slot(cycle_count)] = model.victim_set[0];
          released_tag_ring[slot(cycle_count)] = model.victim_tag[0];
          void'(credit_time.pop_front());
          held--;
          model.release_victim();
        end
      end
      vif.bi_release = release_now;

      // Issue the request if the top's rules let it go
      issued_ring[slot(cycle_count)] = 1'b0;
      if (want && bank_ready && block_issue) begin
        blocked_cycles++;
      end
      if (want && bank_ready && !block_issue && is_allocating(request.op) && held + reserved >= VICTIM_DEPTH) begin
        reservation_stalls++;
      end
      if (want && bank_ready && !block_issue && !lookup_races(request) &&
          (!is_allocating(request.op) || held + reserved < VICTIM_DEPTH)) begin
        issued = 1'b1;
        result = model.lookup(request.op, request.cluster, request.set, request.tag, request.sig, request.rrpv);
        last_result = result;
        expect_ring[slot(cycle_count + LATENCY)].valid = 1'b1;
        expect_ring[slot(cycle_count + LATENCY)].optional = 1'b0;
        expect_ring[slot(cycle_count + LATENCY)].request = request;
        expect_ring[slot(cycle_count + LATENCY)].result = result;
        expect_ring[slot(cycle_count + LATENCY)].issue_cycle = cycle_count;
        issued_ring[slot(cycle_count)] = 1'b1;
        issued_request_ring[slot(cycle_count)] = request;
        if (is_allocating(request.op)) begin
          reserved++;
        end
        if (result.writes) begin
          late = slot(cycle_count + LATENCY + 1);
          early = slot(cycle_count + LATENCY - 1);
          due_min_ring[late] = due_min_ring[late] + 1;
          due_max_ring[early] = due_max_ring[early] + model.last_tag_writes();
          write_count++;
        end
        if (model.last_injected_set() >= 0) begin
          last_injected_set = model.last_injected_set();
          last_injected_tag = model.entry_tag[last_injected_set][model.inject_way];
          quiet_until[last_injected_set] = cycle_count + quiet_cycles;
          $display("cycle %0d: injected %s error written to way %0d of set %0d", cycle_count,
                   model.inject_double ? "double" : "single", model.inject_way, last_injected_set);
        end

        // Gather statistics
        gap = int'(cycle_count - last_set_cycle[request.set]) - 1;
        if (gap >= 0 && gap <= MAX_GAP) begin
          gap_count[gap]++;
        end
        last_set_cycle[request.set] = cycle_count;
        last_issue_cycle = cycle_count;
        idle_settled = 1'b0;
        lookup_count++;
        hit_count += result.hit;
        bi_count += result.bi_valid;
        train_count += result.trn_valid;
        poisoned_answers += result.status[ST_BIT_POISONED];
        corrected_answers += result.status[ST_BIT_CORRECTED];
        if (result.presence != 16'h0 && !result.hit) begin
          pending_answers++;
        end
        if (lookup_count % 5000 == 0) begin
          $display("progress: cycle %0d lookups %0d hits %0d back-invalidations %0d training %0d writes %0d",
                   cycle_count, lookup_count, hit_count, bi_count, train_count, write_count);
        end
      end
      corrected_ring[slot(cycle_count)] = model.err_corrected();
      uncorrectable_ring[slot(cycle_count)] = model.err_uncorrectable();

      // Drive the request pins, with noise when idle
      vif.req_valid = issued;
      vif.req_op = issued ? request.op : 3'(random_word());
      vif.req_cluster = issued ? request.cluster : 4'(random_word());
      vif.req_set = issued ? request.set : 8'(random_word());
      vif.req_tag = issued ? request.tag : 30'(random_word());
      vif.req_sig = issued ? request.sig : 12'(random_word());

      // Follow each request with its prediction one cycle later
      vif.pred_rrpv = pred_pending ? pred_pending_value : 2'(random_word());
      pred_pending = issued;
      pred_pending_value = request.rrpv;

      // Pulse an armed injection
      vif.cfg_inject_valid = inject_request;
      vif.cfg_inject_way = inject_request ? 4'(inject_request_way) : 4'(random_word());
      vif.cfg_inject_double = inject_request ? inject_request_double : 1'(random_word());
      if (inject_request) begin
        model.arm_injection(inject_request_way, inject_request_double);
        inject_request = 1'b0;
      end

      // Update the top's owed write slots for the next cycle
      block_issue = (owed + due_q) > 0;
      if (owed + due_q > 0) begin
        owed = owed + due_q - 1;
      end
      due_q = (!in_reset && vif.req_write_due === 1'b1) ? 1 : 0;
      if (owed + due_q > owed_peak) begin
        owed_peak = owed + due_q;
      end
      if (owed + due_q > WRITE_QUEUE_DEPTH) begin
        fail($sformatf("owed write slots %0d exceed the write queue depth %0d", owed + due_q, WRITE_QUEUE_DEPTH));
      end
    endtask

    task idle(int cycles);
      request_t none;
      bit       issued;
      none = '{default: 0};
      repeat (cycles) begin
        cycle(1'b0, none, issued);
      end
    endtask

    // Send one request, waiting for the top's rules to let it go
    task send(request_t request);
      bit issued;
      int tries;
      tries = 0;
      issued = 1'b0;
      while (!issued) begin
        cycle(1'b1, request, issued);
        tries++;
        if (tries > 4000) begin
          fail($sformatf("request could not be issued: %s", request_text(request)));
        end
      end
    endtask

    // Reset the bank, with requests in flight if there are any
    task reset_bank(int cycles, bit [15:0] way_disable, bit [1:0] sample_select, int abort_after = 0);
      request_t none;
      bit       issued;
      none = '{default: 0};
      if (!cycle_open) begin
        @(negedge vif.clk);
        cycle_count++;
        check_outputs();
        if (in_reset) begin
          check_reset_outputs();
        end
      end
      cycle_open = 1'b0;
      vif.rst_n = 1'b0;
      reset_assert_cycle = cycle_count;
      $display("cycle %0d: reset for %0d cycles, way_disable %h, sample_select %0d",
               cycle_count, cycles, way_disable, sample_select);

      // Keep responses that may still leave in the grace cycles, drop the rest
      for (longint c = reset_assert_cycle + 1; c <= reset_assert_cycle + LATENCY + 1; c++) begin
        if (c <= reset_assert_cycle + RESET_GRACE) begin
          expect_ring[slot(c)].optional = 1'b1;
        end else begin
          expect_ring[slot(c)].valid = 1'b0;
        end
      end
      in_reset = 1'b1;
      bank_ready = 1'b0;
      clear_bench_state();
      model.reset();
      model.configure(way_disable, sample_select);
      vif.cfg_way_disable = way_disable;
      vif.cfg_sample_select = sample_select;
      vif.req_valid = 1'b0;
      vif.bi_release = 1'b0;
      vif.cfg_inject_valid = 1'b0;
      vif.pred_rrpv = 2'(random_word());
      repeat (cycles - 1) begin
        cycle(1'b0, none, issued);
      end
      wait_init(abort_after);
    endtask

    // Outputs stay quiet while the reset holds and the sweep runs
    function void check_reset_outputs();
      if (cycle_count <= reset_assert_cycle + RESET_GRACE) begin
        return;
      end
      judging = 1'b1;
      if (vif.rsp_valid !== 1'b0 || vif.bi_valid !== 1'b0 || vif.trn_valid !== 1'b0 || vif.req_write_due !== 1'b0) begin
        fail($sformatf("output valid during reset or initialization: rsp %b bi %b trn %b write_due %b",
                       vif.rsp_valid, vif.bi_valid, vif.trn_valid, vif.req_write_due));
      end
      if (vif.cfg_init_done !== 1'b0) begin
        fail($sformatf("cfg_init_done is %b during reset or initialization", vif.cfg_init_done));
      end
    endfunction

    // Release the reset and count the initialization sweep until cfg_init_done rises
    task wait_init(int abort_after);
      request_t none;
      bit       issued;
      longint   sweep;
      none = '{default: 0};
      cycle(1'b0, none, issued);
      vif.rst_n = 1'b1;
      reset_release_cycle = cycle_count;
      sweep = 0;
      while (1) begin
        @(negedge vif.clk);
        cycle_count++;
        check_outputs();
        sweep = cycle_count - reset_release_cycle;
        if (vif.cfg_init_done === 1'b1) begin
          break;
        end
        check_reset_outputs();
        if (abort_after > 0 && sweep >= abort_after) begin
          $display("cycle %0d: reset again %0d cycles into the sweep", cycle_count, sweep);
          cycle_open = 1'b1;
          return;
        end
        if (sweep > INIT_MAX_CYCLES) begin
          fail($sformatf("cfg_init_done not high %0d cycles after reset", sweep));
        end
        vif.req_valid = 1'b0;
        vif.req_set = 8'(random_word());
        vif.pred_rrpv = 2'(random_word());
        end
      if (abort_after > 0) begin
        fail($sformatf("cfg_init_done rose %0d cycles after reset, before the sweep could end", sweep));
      end
      if (sweep < INIT_MIN_CYCLES) begin
        fail($sformatf("cfg_init_done rose %0d cycles after reset, before every set can be written", sweep));
      end
      $display("cycle %0d: initialization done %0d cycles after reset", cycle_count, sweep);
      init_done_cycle = cycle_count;
      in_reset = 1'b0;
      bank_ready = 1'b1;
      for (int i = 0; i < RING; i++) begin
        corrected_ring[i] = '0;
        uncorrectable_ring[i] = '0;
      end

      // Leave this cycle open, so the next request goes out in the first cycle of cfg_init_done
      cycle_open = 1'b1;
    endtask

    // Wait for the bank to go idle with no request in flight
    task drain();
      longint start;
      start = cycle_count;
      idle(LATENCY + 2);
      while (vif.cfg_idle !== 1'b1) begin
        idle(1);
        if (cycle_count - last_issue_cycle > IDLE_RISE_CYCLES) begin
          fail($sformatf("cfg_idle still low %0d cycles after the last request", cycle_count - last_issue_cycle));
        end
      end
    endtask

    // Check the final state and end the run
    task finish_run();
      withhold = 1'b0;
      drain();
      while (held > 0) begin
        idle(1);
        if (cycle_count - last_issue_cycle > 400) begin
          fail($sformatf("%0d victims not released", held));
        end
      end
      idle(4);
      if (model.victim_count() != 0) begin
        fail($sformatf("model holds %0d victims after every release", model.victim_count()));
      end
      if (vif.cfg_err_corrected !== model.err_corrected() || vif.cfg_err_uncorrectable !== model.err_uncorrectable()) begin
        fail($sformatf("error counters %0d/%0d, expected %0d/%0d", vif.cfg_err_corrected, vif.cfg_err_uncorrectable,
                       model.err_corrected(), model.err_uncorrectable()));
      end
      if (due_seen < due_low || due_seen > due_high) begin
        fail($sformatf("write-due pulses %0d, expected %0d to %0d", due_seen, due_low, due_high));
      end
      $display("summary: cycles %0d lookups %0d hits %0d back-invalidations %0d training %0d writes %0d",
               cycle_count, lookup_count, hit_count, bi_count, train_count, write_count);
      $display("summary: pending-victim answers %0d poisoned answers %0d corrected answers %0d",
               pending_answers, poisoned_answers, corrected_answers);
      $display("summary: owed write slots peak %0d, write-slot stalls %0d, reservation stalls %0d",
               owed_peak, blocked_cycles, reservation_stalls);
      $display("summary: same-set gaps 0..%0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d", MAX_GAP,
               gap_count[0], gap_count[1], gap_count[2], gap_count[3], gap_count[4],
               gap_count[5], gap_count[6], gap_count[7], gap_count[8]);
      $display("BENCH PASS");
      $finish;
    endtask

    // Fail a run whose stimulus missed a case it exists for
    function void require(bit condition, string what);
      if (!condition) begin
        fail($sformatf("stimulus check: %s", what));
      end
    endfunction

    // Draw from the bench's own generator, so every simulator sees the same stimulus
    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int high, int low = 0);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit percent(int value);
      return random_range(99, 0) < value;
    endfunction

  `include "sf_bank_tb_tests.svh"

endclass
