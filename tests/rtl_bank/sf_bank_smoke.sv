// Bank smoke test

`timescale 1ns / 1ps

module sf_bank_smoke;

  import sf_pkg::*;
  import sf_bank_model_pkg::*;

  localparam int MAX_REQUESTS = 8192;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                req_valid = 1'b0;
  logic [2:0]          req_op = '0;
  logic [3:0]          req_cluster = '0;
  logic [SET_W-1:0]    req_set = '0;
  logic [TAG_W-1:0]    req_tag = '0;
  logic [SIG_W-1:0]    req_sig = '0;
  logic                req_write_due;
  logic [1:0]          pred_rrpv = '0;
  logic                rsp_valid;
  logic                rsp_hit;
  logic [CLUSTERS-1:0] rsp_presence;
  logic [CLUSTERS-1:0] rsp_snoop;
  logic [STATUS_W-1:0] rsp_status;
  logic                bi_valid;
  logic [SET_W-1:0]    bi_set;
  logic [TAG_W-1:0]    bi_tag;
  logic [CLUSTERS-1:0] bi_presence;
  logic [1:0]          bi_reason;
  logic                bi_release = 1'b0;
  logic                trn_valid;
  logic [SIG_W-1:0]    trn_sig;
  logic                trn_up;
  logic                cfg_inject_valid = 1'b0;
  logic [WAY_W-1:0]    cfg_inject_way = '0;
  logic                cfg_inject_double = 1'b0;
  logic [15:0]         cfg_err_corrected;
  logic [15:0]         cfg_err_uncorrectable;
  logic                cfg_init_done;
  logic                cfg_idle;
  logic [7:0]          scan_out;
  logic [15:0]         cfg_way_disable = 16'h0000;
  logic [1:0]          cfg_sample_select = 2'd0;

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
    .cfg_way_disable      (cfg_way_disable),
    .cfg_sample_select    (cfg_sample_select),
    .cfg_inject_valid     (cfg_inject_valid),
    .cfg_inject_way       (cfg_inject_way),
    .cfg_inject_double    (cfg_inject_double),
    .cfg_err_corrected    (cfg_err_corrected),
    .cfg_err_uncorrectable(cfg_err_uncorrectable),
    .cfg_init_done        (cfg_init_done),
    .cfg_idle             (cfg_idle)
  );

  always #0.476 clk = ~clk;

  // Request list and results
  logic [2:0]          list_op [MAX_REQUESTS];
  logic [3:0]          list_cluster [MAX_REQUESTS];
  logic [SET_W-1:0]    list_set [MAX_REQUESTS];
  logic [TAG_W-1:0]    list_tag [MAX_REQUESTS];
  logic [1:0]          list_insert [MAX_REQUESTS];
  logic [SIG_W-1:0]    list_sig [MAX_REQUESTS];
  int                  list_issue_cycle [MAX_REQUESTS];
  logic                got_hit [MAX_REQUESTS];
  logic [CLUSTERS-1:0] got_presence [MAX_REQUESTS];
  logic [CLUSTERS-1:0] got_snoop [MAX_REQUESTS];
  logic [STATUS_W-1:0] got_status [MAX_REQUESTS];
  logic                got_bi [MAX_REQUESTS];
  logic [TAG_W-1:0]    got_bi_tag [MAX_REQUESTS];
  logic [CLUSTERS-1:0] got_bi_presence [MAX_REQUESTS];
  int                  got_cycle [MAX_REQUESTS];
  int                  list_count = 0;
  int                  issued = 0;
  int                  answered = 0;
  int                  cycle = 0;
  int                  failures = 0;
  int                  due_q = 0;
  int                  owed = 0;
  int                  due_seen = 0;
  int                  due_count = 0;
  int                  release_wait[$];
  bit                  hold_release = 1'b0;
  int                  gap_cycles = 0;
  int                  gap_chance = 0;
  int                  inflight_allocating = 0;
  int                  victims_held = 0;
  int                  release_cycles[$];
  int                  checked = 0;
  sf_bank_model        model = new();

  task automatic add(input logic [2:0] op, input int cluster, input int set, input int tag, input int insert);
    list_sig[list_count] = 12'(tag * 7);
    list_op[list_count] = op;
    list_cluster[list_count] = 4'(cluster);
    list_set[list_count] = SET_W'(set);
    list_tag[list_count] = TAG_W'(tag);
    list_insert[list_count] = 2'(insert);
    list_count++;
  endtask

  task automatic expect_response(input int index, input bit hit, input int presence, input int snoop, input int status);
    if (got_hit[index] !== hit || got_presence[index] !== 16'(presence) || got_snoop[index] !== 16'(snoop) || got_status[index] !== 8'(status)) begin
      $display("FAIL request %0d: hit %0b presence %h snoop %h status %h, expected %0b %h %h %h", index,
               got_hit[index], got_presence[index], got_snoop[index], got_status[index], hit, presence, snoop, status);
      failures++;
    end
  endtask

  task automatic expect_bi(input int index, input bit valid, input int tag, input int presence);
    if (got_bi[index] !== valid || (valid && (got_bi_tag[index] !== TAG_W'(tag) || got_bi_presence[index] !== 16'(presence)))) begin
      $display("FAIL request %0d: bi %0b tag %h presence %h, expected %0b %h %h", index,
               got_bi[index], got_bi_tag[index], got_bi_presence[index], valid, tag, presence);
      failures++;
    end
  endtask

  // Watch the idle flag: once settled it may fall only after a request
  int  last_issue = -100;
  bit  idle_settled = 1'b0;
  always @(negedge clk) begin
    if (issued > 0 && list_issue_cycle[issued - 1] > last_issue) begin
      last_issue = list_issue_cycle[issued - 1];
      idle_settled = 1'b0;
    end
    if (cfg_idle && cycle - last_issue > 6) begin
      idle_settled = 1'b1;
    end
    if (cycle > 8 && $isunknown({rsp_valid, bi_valid, trn_valid, req_write_due, cfg_idle, cfg_init_done,
                                  cfg_err_corrected, cfg_err_uncorrectable, scan_out})) begin
      $display("FAIL unknown control output in cycle %0d", cycle);
      failures++;
    end
    if (rst_n && idle_settled && !cfg_idle && cycle - last_issue > 1) begin
      $display("FAIL cfg_idle fell in cycle %0d, last request in cycle %0d", cycle, last_issue);
      failures++;
      idle_settled = 1'b0;
    end
  end

  // Sample the outputs in the middle of each cycle
  always @(negedge clk) begin
    due_seen = int'(req_write_due);
    if (req_write_due) begin
      due_count++;
    end
    if (rsp_valid) begin
      got_hit[answered] = rsp_hit;
      got_presence[answered] = rsp_presence;
      got_snoop[answered] = rsp_snoop;
      got_status[answered] = rsp_status;
      got_bi[answered] = bi_valid;
      got_bi_tag[answered] = bi_tag;
      got_bi_presence[answered] = bi_presence;
      got_cycle[answered] = cycle;
      if (cycle != list_issue_cycle[answered] + 6) begin
        $display("FAIL request %0d answered in cycle %0d, issued in %0d", answered, cycle, list_issue_cycle[answered]);
        failures++;
      end
      compare_with_model(answered);
      if (list_op[answered] == BOP_READ_SHARED || list_op[answered] == BOP_READ_UNIQUE) begin
        inflight_allocating--;
      end
      answered++;
    end
    if (bi_valid) begin
      release_wait.push_back(cycle + 2 + int'($urandom_range(0, 12)));
      victims_held++;
    end
  end

  // Check one lookup against the reference model
  task automatic compare_with_model(input int index);
    sf_bank_result_t expected;
    while (release_cycles.size() > 0 && release_cycles[0] <= list_issue_cycle[index] + 3) begin
      model.release_victim();
      void'(release_cycles.pop_front());
    end
    expected = model.lookup(list_op[index], list_cluster[index], list_set[index], list_tag[index], list_sig[index], list_insert[index]);
    checked++;
    if (rsp_hit !== expected.hit || rsp_presence !== expected.presence || rsp_snoop !== expected.snoop ||
        rsp_status !== expected.status || bi_valid !== expected.bi_valid || trn_valid !== expected.trn_valid ||
        req_write_due !== expected.writes ||
        (expected.bi_valid && (bi_set !== expected.bi_set || bi_tag !== expected.bi_tag ||
                               bi_presence !== expected.bi_presence || bi_reason !== expected.bi_reason)) ||
        (expected.trn_valid && (trn_sig !== expected.trn_sig || trn_up !== expected.trn_up))) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL model request %0d (op %0d cluster %0d set %0d tag %h, cycle %0d): got hit %0b pres %h snoop %h st %h bi %0b %h %h %0d trn %0b %h %0b due %0b",
                 index, list_op[index], list_cluster[index], list_set[index], list_tag[index], list_issue_cycle[index],
                 rsp_hit, rsp_presence, rsp_snoop, rsp_status, bi_valid, bi_tag, bi_presence, bi_reason, trn_valid, trn_sig, trn_up, req_write_due);
        $display("     expected hit %0b pres %h snoop %h st %h bi %0b %h %h %0d trn %0b %h %0b due %0b",
                 expected.hit, expected.presence, expected.snoop, expected.status, expected.bi_valid, expected.bi_tag,
                 expected.bi_presence, expected.bi_reason, expected.trn_valid, expected.trn_sig, expected.trn_up, expected.writes);
      end
    end
  endtask

  // Drive requests under the write slot contract
  always @(posedge clk) begin
    bit blocked;
    cycle++;
    blocked = (owed + due_q) > 0;
    owed = owed + due_q - (blocked ? 1 : 0);
    due_q = due_seen;
    #0.01;
    pred_rrpv = req_valid ? list_insert[issued - 1] : 2'd0;
    req_valid = 1'b0;
    if (gap_cycles > 0) begin
      gap_cycles--;
    end else if (rst_n && cfg_init_done && !blocked && issued < list_count) begin
      bit allocating;
      allocating = list_op[issued] == BOP_READ_SHARED || list_op[issued] == BOP_READ_UNIQUE;
      if (!allocating || (victims_held + inflight_allocating < VICTIM_DEPTH)) begin
        req_valid = 1'b1;
        req_op = list_op[issued];
        req_cluster = list_cluster[issued];
        req_set = list_set[issued];
        req_tag = list_tag[issued];
        req_sig = list_sig[issued];
        list_issue_cycle[issued] = cycle;
        issued++;
        if (allocating) begin
          inflight_allocating++;
        end
        if (gap_chance > 0 && int'($urandom_range(0, 99)) < gap_chance) begin
          gap_cycles = int'($urandom_range(1, 8));
        end
      end
    end
    bi_release = 1'b0;
    if (!hold_release && release_wait.size() > 0 && release_wait[0] <= cycle) begin
      bi_release = 1'b1;
      void'(release_wait.pop_front());
      release_cycles.push_back(cycle);
      victims_held--;
    end
  end

  task automatic run_until_answered();
    int limit;
    limit = cycle + 2000;
    while (answered < list_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (answered != list_count) begin
      $display("FAIL %0d of %0d requests answered", answered, list_count);
      failures++;
    end
  endtask

  task automatic random_chunk(input int count, input int sets[4]);
    for (int index = 0; index < count; index++) begin
      int op_choice;
      logic [2:0] op;
      op_choice = int'($urandom_range(0, 99));
      op = (op_choice < 35) ? BOP_READ_SHARED : (op_choice < 50) ? BOP_READ_UNIQUE :
           (op_choice < 70) ? BOP_EVICT : (op_choice < 85) ? BOP_QUERY : BOP_INVALIDATE;
      add(op, int'($urandom_range(0, 15)), sets[$urandom_range(0, 3)], 'h800 + int'($urandom_range(0, 23)),
          int'($urandom_range(0, 3)));
      list_sig[list_count - 1] = 12'($urandom);
    end
  endtask

  initial begin
    int base;
    $display("smoke: reset and initialization");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (cfg_init_done);
    repeat (3) @(posedge clk);
    if (!cfg_idle) begin
      $display("FAIL not idle after initialization");
      failures++;
    end

    $display("smoke: miss, allocate and hit");
    add(BOP_READ_SHARED, 1, 5, 'h100, 3);
    add(BOP_READ_SHARED, 2, 5, 'h100, 3);
    add(BOP_QUERY, 3, 5, 'h100, 3);
    add(BOP_READ_UNIQUE, 3, 5, 'h100, 3);
    add(BOP_EVICT, 3, 5, 'h100, 3);
    add(BOP_QUERY, 1, 5, 'h100, 3);
    run_until_answered();
    expect_response(0, 0, 'h0000, 'h0000, 0);
    expect_response(1, 1, 'h0002, 'h0002, 0);
    expect_response(2, 1, 'h0006, 'h0000, 0);
    expect_response(3, 1, 'h0006, 'h0006, 0);
    expect_response(4, 1, 'h0008, 'h0000, 0);
    expect_response(5, 0, 'h0000, 'h0000, 0);

    $display("smoke: fill one set back to back and evict");
    base = list_count;
    for (int way = 0; way < WAYS; way++) begin
      add(BOP_READ_SHARED, way, 9, 'h200 + way, 3);
    end
    add(BOP_READ_SHARED, 0, 9, 'h200, 3);
    add(BOP_READ_SHARED, 4, 9, 'h300, 3);
    add(BOP_QUERY, 5, 9, 'h201, 3);
    add(BOP_READ_SHARED, 6, 9, 'h301, 3);
    add(BOP_READ_SHARED, 7, 9, 'h302, 3);
    hold_release = 1'b1;
    run_until_answered();
    for (int way = 0; way < WAYS; way++) begin
      expect_response(base + way, 0, 0, 0, 0);
    end
    expect_response(base + WAYS, 1, 'h0001, 'h0000, 0);
    expect_response(base + WAYS + 1, 0, 'h0000, 'h0000, 0);
    expect_bi(base + WAYS + 1, 1, 'h201, 'h0002);
    expect_response(base + WAYS + 2, 0, 'h0002, 'h0002, 0);
    expect_bi(base + WAYS + 3, 1, 'h300, 'h0010);
    expect_bi(base + WAYS + 4, 1, 'h301, 'h0040);
    hold_release = 1'b0;
    repeat (30) @(posedge clk);

    $display("smoke: free an entry and reuse its way");
    base = list_count;
    add(BOP_EVICT, 10, 9, 'h20a, 3);
    add(BOP_READ_UNIQUE, 1, 9, 'h400, 2);
    add(BOP_QUERY, 1, 9, 'h400, 3);
    add(BOP_QUERY, 1, 9, 'h20a, 3);
    add(BOP_READ_UNIQUE, 2, 9, 'h401, 3);
    run_until_answered();
    expect_response(base, 1, 'h0400, 'h0000, 0);
    expect_response(base + 1, 0, 'h0000, 'h0000, 0);
    expect_bi(base + 1, 0, 0, 0);
    expect_response(base + 2, 1, 'h0002, 'h0002, 0);
    expect_response(base + 3, 0, 'h0000, 'h0000, 0);
    expect_bi(base + 4, 1, 'h302, 'h0080);

    $display("smoke: single and double error injection");
    base = list_count;
    @(negedge clk);
    cfg_inject_valid = 1'b1;
    cfg_inject_way = 4'd0;
    cfg_inject_double = 1'b0;
    model.arm_injection(0, 1'b0);
    @(negedge clk);
    cfg_inject_valid = 1'b0;
    add(BOP_READ_SHARED, 1, 20, 'h500, 3);
    add(BOP_QUERY, 2, 20, 'h500, 3);
    add(BOP_QUERY, 2, 20, 'h500, 3);
    run_until_answered();
    expect_response(base, 0, 0, 0, 0);
    expect_response(base + 1, 1, 'h0002, 'h0002, 'h10);
    expect_response(base + 2, 1, 'h0002, 'h0002, 'h00);
    if (cfg_err_corrected != 16'd1) begin
      $display("FAIL corrected count %0d", cfg_err_corrected);
      failures++;
    end
    base = list_count;
    @(negedge clk);
    cfg_inject_valid = 1'b1;
    cfg_inject_way = 4'd0;
    cfg_inject_double = 1'b1;
    model.arm_injection(0, 1'b1);
    @(negedge clk);
    cfg_inject_valid = 1'b0;
    add(BOP_READ_SHARED, 1, 21, 'h600, 3);
    add(BOP_QUERY, 2, 21, 'h600, 3);
    add(BOP_READ_SHARED, 3, 21, 'h601, 3);
    add(BOP_QUERY, 3, 21, 'h601, 3);
    run_until_answered();
    expect_response(base, 0, 0, 0, 0);
    expect_response(base + 1, 0, 'h0000, 'hffff, 'h20);
    expect_response(base + 2, 0, 'h0000, 'hffff, 'h20);
    expect_response(base + 3, 1, 'hffff, 'hffff, 'h00);
    if (cfg_err_uncorrectable != 16'd1) begin
      $display("FAIL uncorrectable count %0d", cfg_err_uncorrectable);
      failures++;
    end

    $display("smoke: all lookups writing, one set and many sets");
    base = list_count;
    for (int index = 0; index < 60; index++) begin
      add(BOP_READ_SHARED, index % 16, (index % 3 == 0) ? 40 : 41 + index, 'h700 + index, 3);
    end
    run_until_answered();
    $display("smoke: %0d write-due pulses in all", due_count);

    $display("smoke: random traffic on few sets against the reference model");
    for (int chunk = 0; chunk < 16; chunk++) begin
      gap_chance = (chunk % 4) * 10;
      random_chunk(300, '{12, 13, 64, 99});
      run_until_answered();
      if (chunk % 3 == 1) begin
        @(negedge clk);
        cfg_inject_valid = 1'b1;
        cfg_inject_way = 4'($urandom_range(0, 15));
        cfg_inject_double = (chunk % 2) == 1;
        model.arm_injection(int'(cfg_inject_way), cfg_inject_double);
        @(negedge clk);
        cfg_inject_valid = 1'b0;
      end
    end
    $display("smoke: %0d lookups checked against the model, corrected %0d uncorrectable %0d", checked,
             cfg_err_corrected, cfg_err_uncorrectable);
    if (cfg_err_corrected !== model.err_corrected() || cfg_err_uncorrectable !== model.err_uncorrectable()) begin
      $display("FAIL error counters %0d %0d, expected %0d %0d", cfg_err_corrected, cfg_err_uncorrectable,
               model.err_corrected(), model.err_uncorrectable());
      failures++;
    end

    $display("smoke: reset in mid-traffic, then eight ways disabled and sample select 2");
    random_chunk(40, '{3, 6, 7, 10});
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    cfg_way_disable = 16'h0ff0;
    cfg_sample_select = 2'd2;
    repeat (3) @(posedge clk);
    issued = list_count;
    answered = list_count;
    inflight_allocating = 0;
    victims_held = 0;
    release_wait.delete();
    release_cycles.delete();
    model.reset();
    model.configure(16'h0ff0, 2'd2);
    owed = 0;
    due_q = 0;
    rst_n = 1'b1;
    @(posedge clk);
    if (cfg_init_done) begin
      $display("FAIL initialization done right after reset");
      failures++;
    end
    for (int chunk = 0; chunk < 6; chunk++) begin
      gap_chance = (chunk % 3) * 15;
      random_chunk(300, '{2, 6, 7, 10});
      run_until_answered();
      if (chunk % 2 == 0) begin
        @(negedge clk);
        cfg_inject_valid = 1'b1;
        cfg_inject_way = (chunk == 2) ? 4'd13 : 4'(1 + chunk);
        cfg_inject_double = chunk == 2;
        model.arm_injection(int'(cfg_inject_way), cfg_inject_double);
        @(negedge clk);
        cfg_inject_valid = 1'b0;
      end
    end
    $display("smoke: %0d lookups checked against the model, corrected %0d uncorrectable %0d", checked,
             cfg_err_corrected, cfg_err_uncorrectable);
    if (cfg_err_corrected !== model.err_corrected() || cfg_err_uncorrectable !== model.err_uncorrectable()) begin
      $display("FAIL error counters after reset %0d %0d, expected %0d %0d", cfg_err_corrected, cfg_err_uncorrectable,
               model.err_corrected(), model.err_uncorrectable());
      failures++;
    end

    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d", failures);
    end
    $finish;
  end

endmodule
