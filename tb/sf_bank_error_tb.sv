// Bank soft error bench

`timescale 1ns/1ps

module sf_bank_error_tb;
  import sf_pkg::*;
  import sf_bank_model_pkg::*;

  localparam int INIT_LIMIT = 400;
  localparam int IDLE_LIMIT = 60;
  localparam int CYCLE_LIMIT = 300000;
  localparam bit [1:0] INSERT = 2'd2;
  localparam int CHECK_FIRST = ENTRY_DATA_W;
  localparam int SPARE_SET = SETS - 1;
  localparam int DOUBLE_PATTERNS = 40;

  real   period_ns = 0.952;
  string test = "single";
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
  logic        bi_release = 1'b0;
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
    .pred_rrpv            (INSERT),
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
    .cfg_sample_select    (2'd0),
    .cfg_inject_valid     (1'b0),
    .cfg_inject_way       (4'd0),
    .cfg_inject_double    (1'b0),
    .cfg_err_corrected    (cfg_err_corrected),
    .cfg_err_uncorrectable(cfg_err_uncorrectable),
    .cfg_init_done        (cfg_init_done),
    .cfg_idle             (cfg_idle)
  );

  sf_bank_model    model;
  sf_bank_result_t expected [$];
  sf_bank_result_t observed [$];
  string           labels [$];
  int              owed = 0;
  bit [1:0]        dues_held = '0;
  bit [31:0]       random_state;
  bit [29:0]       spare_tag = 30'h2aaa_5555;
  int              spare_cluster = 0;
  int              sets_taken = 0;

  // Write back every corrected word of a lookup, as section Error handling
  // says, where the bank writes back only the lowest way's
  bit              write_back_all = 1'b0;

  // Tallies for the closing summary
  int lookups = 0;
  int strikes = 0;
  int corrected_answers = 0;
  int poisoned_answers = 0;
  int miscorrected = 0;
  int detected_uncorrectable = 0;
  int several_words = 0;
  int left_in_error = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // Generate the clock and count cycles at the falling edge, where the bench drives and samples
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    end
  end

  // Collect each result. The back-invalidation, training event and write-due
  // pulse of a lookup come in the cycle of its response.
  always @(negedge clk) begin
    sf_bank_result_t result;
    if (cfg_init_done === 1'b1 && rst_n === 1'b1) begin
      if (rsp_valid === 1'b1) begin
        result = '{default: 0};
        result.hit = rsp_hit;
        result.presence = rsp_presence;
        result.snoop = rsp_snoop;
        result.status = rsp_status;
        result.bi_valid = bi_valid;
        result.bi_set = bi_set;
        result.bi_tag = bi_tag;
        result.bi_presence = bi_presence;
        result.bi_reason = bi_reason;
        result.trn_valid = trn_valid;
        result.trn_sig = trn_sig;
        result.trn_up = trn_up;
        result.writes = req_write_due;
        observed.push_back(result);
      end else if (bi_valid !== 1'b0 || trn_valid !== 1'b0 || req_write_due !== 1'b0) begin
        fail("back-invalidation, training event or write due without a response");
      end
    end
  end

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

`ifdef GATE_LEVEL
  // Stored words of the tag macros, by their names in the netlist
  function automatic logic [63:0] stored_word(int way, int set);
    case (way)
      0: return dut.\g_way[0].u_tag.u_macro .mem[set];
      1: return dut.\g_way[1].u_tag.u_macro .mem[set];
      2: return dut.\g_way[2].u_tag.u_macro .mem[set];
      3: return dut.\g_way[3].u_tag.u_macro .mem[set];
      4: return dut.\g_way[4].u_tag.u_macro .mem[set];
      5: return dut.\g_way[5].u_tag.u_macro .mem[set];
      6: return dut.\g_way[6].u_tag.u_macro .mem[set];
      7: return dut.\g_way[7].u_tag.u_macro .mem[set];
      8: return dut.\g_way[8].u_tag.u_macro .mem[set];
      9: return dut.\g_way[9].u_tag.u_macro .mem[set];
      10: return dut.\g_way[10].u_tag.u_macro .mem[set];
      11: return dut.\g_way[11].u_tag.u_macro .mem[set];
      12: return dut.\g_way[12].u_tag.u_macro .mem[set];
      13: return dut.\g_way[13].u_tag.u_macro .mem[set];
      14: return dut.\g_way[14].u_tag.u_macro .mem[set];
      default: return dut.\g_way[15].u_tag.u_macro .mem[set];
    endcase
  endfunction

  task automatic store_word(int way, int set, logic [63:0] word);
    case (way)
      0: dut.\g_way[0].u_tag.u_macro .mem[set] = word;
      1: dut.\g_way[1].u_tag.u_macro .mem[set] = word;
      2: dut.\g_way[2].u_tag.u_macro .mem[set] = word;
      3: dut.\g_way[3].u_tag.u_macro .mem[set] = word;
      4: dut.\g_way[4].u_tag.u_macro .mem[set] = word;
      5: dut.\g_way[5].u_tag.u_macro .mem[set] = word;
      6: dut.\g_way[6].u_tag.u_macro .mem[set] = word;
      7: dut.\g_way[7].u_tag.u_macro .mem[set] = word;
      8: dut.\g_way[8].u_tag.u_macro .mem[set] = word;
      9: dut.\g_way[9].u_tag.u_macro .mem[set] = word;
      10: dut.\g_way[10].u_tag.u_macro .mem[set] = word;
      11: dut.\g_way[11].u_tag.u_macro .mem[set] = word;
      12: dut.\g_way[12].u_tag.u_macro .mem[set] = word;
      13: dut.\g_way[13].u_tag.u_macro .mem[set] = word;
      14: dut.\g_way[14].u_tag.u_macro .mem[set] = word;
      default: dut.\g_way[15].u_tag.u_macro .mem[set] = word;
    endcase
  endtask

  // Flip stored bits of one word, as a particle strike would, while no write
  // to that word is waiting
  task automatic strike(int way, int set, logic [ENTRY_W-1:0] mask);
    store_word(way, set, stored_word(way, set) ^ {{(64 - ENTRY_W){1'b0}}, mask});
    strikes++;
  endtask

  // Tell the model what the next lookup of the set will find in the word
  function automatic void expect_error(int way, int set, int flipped);
    model.entry_error[set][way] = (flipped == 1) ? ERROR_SINGLE : ERROR_DOUBLE;
  endfunction
`else
  // Stored words of the tag macros. A generate scope takes only a constant
  // index, so each way has its own branch.
  function automatic logic [63:0] stored_word(int way, int set);
    case (way)
      0: return dut.g_way[0].u_tag.u_macro.mem[set];
      1: return dut.g_way[1].u_tag.u_macro.mem[set];
      2: return dut.g_way[2].u_tag.u_macro.mem[set];
      3: return dut.g_way[3].u_tag.u_macro.mem[set];
      4: return dut.g_way[4].u_tag.u_macro.mem[set];
      5: return dut.g_way[5].u_tag.u_macro.mem[set];
      6: return dut.g_way[6].u_tag.u_macro.mem[set];
      7: return dut.g_way[7].u_tag.u_macro.mem[set];
      8: return dut.g_way[8].u_tag.u_macro.mem[set];
      9: return dut.g_way[9].u_tag.u_macro.mem[set];
      10: return dut.g_way[10].u_tag.u_macro.mem[set];
      11: return dut.g_way[11].u_tag.u_macro.mem[set];
      12: return dut.g_way[12].u_tag.u_macro.mem[set];
      13: return dut.g_way[13].u_tag.u_macro.mem[set];
      14: return dut.g_way[14].u_tag.u_macro.mem[set];
      default: return dut.g_way[15].u_tag.u_macro.mem[set];
    endcase
  endfunction

  task automatic store_word(int way, int set, logic [63:0] word);
    case (way)
      0: dut.g_way[0].u_tag.u_macro.mem[set] = word;
      1: dut.g_way[1].u_tag.u_macro.mem[set] = word;
      2: dut.g_way[2].u_tag.u_macro.mem[set] = word;
      3: dut.g_way[3].u_tag.u_macro.mem[set] = word;
      4: dut.g_way[4].u_tag.u_macro.mem[set] = word;
      5: dut.g_way[5].u_tag.u_macro.mem[set] = word;
      6: dut.g_way[6].u_tag.u_macro.mem[set] = word;
      7: dut.g_way[7].u_tag.u_macro.mem[set] = word;
      8: dut.g_way[8].u_tag.u_macro.mem[set] = word;
      9: dut.g_way[9].u_tag.u_macro.mem[set] = word;
      10: dut.g_way[10].u_tag.u_macro.mem[set] = word;
      11: dut.g_way[11].u_tag.u_macro.mem[set] = word;
      12: dut.g_way[12].u_tag.u_macro.mem[set] = word;
      13: dut.g_way[13].u_tag.u_macro.mem[set] = word;
      14: dut.g_way[14].u_tag.u_macro.mem[set] = word;
      default: dut.g_way[15].u_tag.u_macro.mem[set] = word;
    endcase
  endtask

  // Flip stored bits of one word, as a particle strike would, while no write
  // to that word is waiting
  task automatic strike(int way, int set, logic [ENTRY_W-1:0] mask);
    store_word(way, set, stored_word(way, set) ^ {{(64 - ENTRY_W){1'b0}}, mask});
    strikes++;
  endtask

  // Tell the model what the next lookup of the set will find in the word
  function automatic void expect_error(int way, int set, int flipped);
    model.entry_error[set][way] = (flipped == 1) ? ERROR_SINGLE : ERROR_DOUBLE;
  endfunction
`endif

  function automatic string bits_text(logic [ENTRY_W-1:0] mask);
    string text;
    text = "";
    for (int position = 0; position < ENTRY_W; position++) begin
      if (mask[position]) begin
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", position)};
      end
    end
    return text;
  endfunction

  function automatic bit live(int set, int way);
    return model.entry_state[set][way] == STATE_SHARED || model.entry_state[set][way] == STATE_EXCLUSIVE;
  endfunction

  // Pick a tag that no way of the set holds or is near: a three-bit error and
  // a miscorrection move a tag by at most four bits, which must never make two
  // ways match one request
  function automatic bit [29:0] new_tag(int set);
    bit [29:0] tag;
    bit        near;
    do begin
      tag = 30'(random_word());
      near = (tag == '0) || ($countones(tag) < 5);
      for (int way = 0; way < WAYS; way++) begin
        if ($countones(tag ^ model.entry_tag[set][way]) < 5) begin
          near = 1'b1;
        end
      end
      foreach (model.victim_tag[i]) begin
        if (model.victim_tag[i] == tag) begin
          near = 1'b1;
        end
      end
    end while (near);
    return tag;
  endfunction

  function automatic int lowest_absent(bit [15:0] presence);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (!presence[cluster]) begin
        return cluster;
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
    return 0;
  endfunction

  // Count write-due pulses as the top does. The top registers a pulse at the
  // next edge, and its issue decision in that cycle reaches the bank's pins
  // an edge later, so each pulse owes an idle cycle at the pins from the
  // second cycle after it on.
  function automatic void take_due();
    owed += dues_held[1] ? 1 : 0;
    dues_held = {dues_held[0], req_write_due === 1'b1 && cfg_init_done === 1'b1};
  endfunction

  // Leave the coming cycle without a request, which pays one owed write slot
  task automatic pause(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      take_due();
      req_valid = 1'b0;
      if (owed > 0) begin
        owed--;
      end
    end
  endtask

  // Drive one request in the coming cycle, after the write slots that the bank is owed
  task automatic send(bit [2:0] op, bit [3:0] cluster, bit [7:0] set, bit [29:0] tag);
    @(negedge clk);
    take_due();
    while (owed > 0) begin
      owed--;
      req_valid = 1'b0;
      @(negedge clk);
      take_due();
    end
    req_valid = 1'b1;
    req_op = op;
    req_cluster = cluster;
    req_set = set;
    req_tag = tag;
    req_sig = tag[11:0] ^ {set, 4'd0};
    lookups++;
  endtask

  // Send a lookup and queue the model's answer. The bank writes back one
  // corrected word a lookup, that of the lowest way, so a second corrected
  // word of a QUERY stays in error until the next lookup of its set.
  task automatic lookup(bit [2:0] op, int cluster, int set, bit [29:0] tag, string label);
    bit [WAYS-1:0] singles;
    int            doubles;
    singles = '0;
    doubles = 0;
    for (int way = 0; way < WAYS; way++) begin
      singles[way] = model.entry_error[set][way] == ERROR_SINGLE;
      doubles += (model.entry_error[set][way] == ERROR_DOUBLE) ? 1 : 0;
    end
    if ($countones(singles) > 1 && op != BOP_QUERY) begin
      fail($sformatf("%s: bench error, two corrected words met by a lookup that may write", label));
    end
    expected.push_back(model.lookup(op, 4'(cluster), 8'(set), tag, tag[11:0] ^ {8'(set), 4'd0}, INSERT));
    labels.push_back(label);
    if ($countones(singles) > 1 || doubles > 1) begin
      several_words++;
    end
    singles &= singles - 1'b1;
    if (write_back_all) begin
      singles = '0;
    end
    for (int way = 0; way < WAYS; way++) begin
      if (singles[way]) begin
        model.entry_error[set][way] = ERROR_SINGLE;
        left_in_error++;
      end
    end
    send(3'(op), 4'(cluster), 8'(set), tag);
  endtask

  // Wait until every response has come, those of unpredicted requests
  // included, and every write has reached its macro
  task automatic drain(int unpredicted = 0);
    int waited;
    waited = 0;
    do begin
      pause(1);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("bank not idle %0d cycles after the last request (%0d of %0d responses)",
                       IDLE_LIMIT, observed.size(), expected.size() + unpredicted));
      end
    end while (cfg_idle !== 1'b1 || observed.size() < expected.size() + unpredicted);
    owed = 0;
    dues_held = '0;
  endtask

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

  // Compare each response with the model's answer, then the counts
  task automatic check_results();
    sf_bank_result_t want;
    sf_bank_result_t got;
    string           label;
    bit              same;
    if (observed.size() != expected.size()) begin
      fail($sformatf("%0d responses for %0d requests", observed.size(), expected.size()));
    end
    while (expected.size() > 0) begin
      want = expected.pop_front();
      got = observed.pop_front();
      label = labels.pop_front();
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
        fail($sformatf("%s: %s, expected %s", label, result_text(got), result_text(want)));
      end
      corrected_answers += want.status[ST_BIT_CORRECTED] ? 1 : 0;
      poisoned_answers += want.status[ST_BIT_POISONED] ? 1 : 0;
    end
    if (cfg_err_corrected != model.err_corrected() || cfg_err_uncorrectable != model.err_uncorrectable()) begin
      fail($sformatf("%s: error counts corrected %0d uncorrectable %0d, expected %0d and %0d", label,
                     cfg_err_corrected, cfg_err_uncorrectable, model.err_corrected(), model.err_uncorrectable()));
    end
  endtask

  // Release every held victim, as returning credits would
  task automatic release_victims();
    while (model.victim_count() > 0) begin
      pause(1);
      bi_release = 1'b1;
      pause(1);
      bi_release = 1'b0;
      model.release_victim();
    end
    pause(2);
  endtask

  task automatic settle();
    drain();
    check_results();
    release_victims();
  endtask

  // Check that every word of the set holds the model's entry and zeros above
  // its check bits. Its check bits are judged by the next lookup of the set.
  task automatic check_words(int set, string label);
    logic [63:0] word;
    for (int way = 0; way < WAYS; way++) begin
      word = stored_word(way, set);
      if (word[63:ENTRY_W] != '0 || word[ENTRY_DATA_W-1:0] !=
          {model.entry_state[set][way], model.entry_tag[set][way], model.entry_presence[set][way]}) begin
        fail($sformatf("%s: way %0d of set %0d stores %h, the entry is state %0d tag %h presence %h", label, way, set,
                       word, model.entry_state[set][way], model.entry_tag[set][way], model.entry_presence[set][way]));
      end
    end
  endtask

  // Read the whole set with a lookup that matches nothing, which shows any
  // word left with an error or with wrong check bits
  task automatic sweep(int set, string label);
    check_words(set, label);
    lookup(BOP_QUERY, 0, set, new_tag(set), {label, ", sweep of the set"});
    settle();
  endtask

  // Reset the bank and the model and wait for the initialization sweep
  task automatic reset_bank();
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    repeat (8) begin
      @(negedge clk);
    end
    model.reset();
    expected.delete();
    observed.delete();
    labels.delete();
    owed = 0;
    dues_held = '0;
    sets_taken = 0;
    rst_n = 1'b1;
    waited = 0;
    while (cfg_init_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_LIMIT) begin
        fail("cfg_init_done did not rise after reset");
      end
    end
    drain();
  endtask

  // Take the next unused set, never the spare one, and fill it. Once every
  // set has been used, reset the bank to start again from empty sets.
  task automatic fresh_set(output int set);
    if (sets_taken == SETS - 1) begin
      reset_bank();
      $display("cycle %0d: every set used, bank reset", cycle);
    end
    set = (29 * sets_taken + 3) % (SETS - 1);
    sets_taken++;
    fill(set);
  endtask

  // Push earlier updates out of the forwarding history with two writes to the
  // spare set. The bank keeps its two newest written updates there until
  // later writes push them out, and a lookup takes a way's entry and error
  // flags from the history while it holds them, so a strike on such a word
  // would stay unseen.
  task automatic flush_history();
    repeat (2) begin
      write_spare();
    end
    settle();
  endtask

  task automatic write_spare();
    spare_cluster = (spare_cluster + 1) % CLUSTERS;
    lookup(BOP_READ_UNIQUE, spare_cluster, SPARE_SET, spare_tag, "write to the spare set");
  endtask

  // Fill every way of a set with a line, every odd way shared by two clusters
  task automatic fill(int set);
    int way;
    for (way = 0; way < WAYS; way++) begin
      if (model.entry_state[set][way] != STATE_INVALID) begin
        fail($sformatf("bench error, set %0d is not empty", set));
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      lookup(BOP_READ_SHARED, i, set, new_tag(set), $sformatf("fill of set %0d", set));
    end
    for (int i = 1; i < WAYS; i += 2) begin
      lookup(BOP_READ_SHARED, (i + 7) % CLUSTERS, set, model.entry_tag[set][i], $sformatf("share in set %0d", set));
    end
    settle();
    for (way = 0; way < WAYS; way++) begin
      if (!live(set, way)) begin
        fail($sformatf("fill of set %0d left way %0d empty", set, way));
      end
    end
  endtask

  // Single errors: every stored bit of every way, each found by one lookup,
  // corrected, counted once and written back. A second lookup of the set
  // follows at a gap of 1 to 6 cycles and must find nothing.
  task automatic run_single();
    int          sets [4];
    int          set;
    int          target;
    int          cluster;
    logic [63:0] original;
    string       label;
    foreach (sets[i]) begin
      fresh_set(sets[i]);
    end
    $display("cycle %0d: %0d sets filled", cycle, $size(sets));
    for (int way = 0; way < WAYS; way++) begin
      for (int position = 0; position < ENTRY_W; position++) begin
        set = sets[(position + way) % 4];
        target = (position % 2 == 0) ? way : (way + 5) % WAYS;
        flush_history();
        original = stored_word(way, set);
        label = $sformatf("single error in %s bit %0d of way %0d, set %0d", (position >= CHECK_FIRST) ? "check" : "data",
                          position, way, set);
        strike(way, set, ENTRY_W'(1) << position);
        expect_error(way, set, 1);
        if (position % 3 == 0) begin
          cluster = lowest_present(model.entry_presence[set][target]);
          lookup(BOP_READ_SHARED, cluster, set, model.entry_tag[set][target], {label, ", read by a present cluster"});
        end else begin
          lookup(BOP_QUERY, (position + way) % CLUSTERS, set, model.entry_tag[set][target], {label, ", query"});
        end
        pause(position % 6);
        lookup(BOP_QUERY, way, set, model.entry_tag[set][(way + 9) % WAYS], {label, ", next lookup"});
        settle();
        if (stored_word(way, set) !== original) begin
          fail($sformatf("%s: written back as %h, stored before the strike as %h", label, stored_word(way, set), original));
        end
        check_words(set, label);
      end
      $display("cycle %0d: way %0d, single errors in all %0d bits corrected", cycle, way, ENTRY_W);
    end
    foreach (sets[i]) begin
      sweep(sets[i], "single errors");
    end
  endtask

  // Bit pairs for the double errors of one way: every pair of check bits,
  // each check bit with a data bit, two neighbours across field edges, and
  // pairs of data bits
  function automatic logic [ENTRY_W-1:0] double_mask(int way, int pattern);
    int index;
    int first;
    int second;
    index = 0;
    for (int i = 0; i < ENTRY_CHECK_W; i++) begin
      for (int j = i + 1; j < ENTRY_CHECK_W; j++) begin
        if (index == pattern) begin
          return (ENTRY_W'(1) << (CHECK_FIRST + i)) | (ENTRY_W'(1) << (CHECK_FIRST + j));
        end
        index++;
      end
    end
    for (int i = 0; i < ENTRY_CHECK_W; i++) begin
      if (index == pattern) begin
        return (ENTRY_W'(1) << (CHECK_FIRST + i)) | (ENTRY_W'(1) << ((7 * i + 3 * way) % ENTRY_DATA_W));
      end
      index++;
    end
    if (index == pattern) begin
      return ENTRY_W'(3) << 46;
    end
    if (index + 1 == pattern) begin
      return ENTRY_W'(3) << 15;
    end
    do begin
      first = random_word() % ENTRY_DATA_W;
      second = random_word() % ENTRY_DATA_W;
    end while (first == second);
    return (ENTRY_W'(1) << first) | (ENTRY_W'(1) << second);
  endfunction

  // Double errors: the way is poisoned and counted, the lost line is answered
  // with every cluster and reallocated with every cluster present, never into
  // a poisoned way, and the poisoned word never matches
  task automatic run_double();
    logic [ENTRY_W-1:0] masks [WAYS][DOUBLE_PATTERNS];
    int                 set;
    int                 way;
    bit [29:0]          lost;
    string              label;
    for (int w = 0; w < WAYS; w++) begin
      for (int pattern = 0; pattern < DOUBLE_PATTERNS; pattern++) begin
        masks[w][pattern] = double_mask(w, pattern);
      end
    end
    for (int pattern = 0; pattern < DOUBLE_PATTERNS; pattern++) begin
      fresh_set(set);
      for (int i = 0; i < WAYS; i++) begin
        way = (i + pattern) % WAYS;
        lost = model.entry_tag[set][way];
        label = $sformatf("double error in bits %s of way %0d, set %0d", bits_text(masks[way][pattern]), way, set);
        flush_history();
        strike(way, set, masks[way][pattern]);
        expect_error(way, set, 2);
        lookup(BOP_QUERY, i, set, lost, {label, ", query of the lost line"});
        pause(pattern % 3);
        lookup(BOP_READ_SHARED, (i + 3) % CLUSTERS, set, lost, {label, ", lost line read"});
        pause((pattern / 3) % 3);
        lookup(BOP_QUERY, i, set, '0, {label, ", query of the poison word's tag"});
        settle();
        if (model.entry_state[set][way] != STATE_POISONED) begin
          fail($sformatf("%s: bench error, the model kept way %0d", label, way));
        end
        sweep(set, label);
      end
      if ((pattern + 1) % 8 == 0) begin
        $display("cycle %0d: double error patterns %0d to %0d in every way poisoned", cycle, pattern - 7, pattern);
      end
    end
  endtask

  // Three-bit errors: every triple of check bits and a few spread over the
  // word, in every way. The specification gives no outcome beyond SEC-DED,
  // which detects every three-bit error but may miscorrect it, so the bench
  // accepts either a poisoned way or a correction that changes exactly one
  // stored bit, and then checks the answer against that outcome.
  task automatic run_triple();
    logic [ENTRY_W-1:0] masks [$];
    logic [ENTRY_W-1:0] mask;
    logic [63:0]        original;
    logic [63:0]        rewritten;
    logic [63:0]        struck;
    int                 set;
    int                 way;
    int                 target;
    int                 corrected;
    int                 uncorrectable;
    int                 moved;
    bit [29:0]          tag;
    string              label;
    for (int i = 0; i < ENTRY_CHECK_W; i++) begin
      for (int j = i + 1; j < ENTRY_CHECK_W; j++) begin
        for (int k = j + 1; k < ENTRY_CHECK_W; k++) begin
          masks.push_back((ENTRY_W'(1) << (CHECK_FIRST + i)) | (ENTRY_W'(1) << (CHECK_FIRST + j)) |
                          (ENTRY_W'(1) << (CHECK_FIRST + k)));
        end
      end
    end
    while (masks.size() < 48) begin
      mask = (ENTRY_W'(1) << (random_word() % ENTRY_W)) | (ENTRY_W'(1) << (random_word() % ENTRY_W)) |
             (ENTRY_W'(1) << (random_word() % ENTRY_W));
      if ($countones(mask) == 3) begin
        masks.push_back(mask);
      end
    end
    for (int pattern = 0; pattern < masks.size(); pattern++) begin
      fresh_set(set);
      for (int i = 0; i < WAYS; i++) begin
        way = (i + pattern) % WAYS;
        target = live(set, way) ? way : (way + 1) % WAYS;
        label = $sformatf("three-bit error in bits %s of way %0d, set %0d", bits_text(masks[pattern]), way, set);
        flush_history();
        original = stored_word(way, set);
        strike(way, set, masks[pattern]);
        struck = stored_word(way, set);
        corrected = model.err_corrected();
        uncorrectable = model.err_uncorrectable();

        // Send the query and learn the outcome before asking the model
        tag = model.entry_tag[set][target];
        send(BOP_QUERY, 4'(i), 8'(set), tag);
        drain(1);
        rewritten = stored_word(way, set);
        if (cfg_err_uncorrectable == uncorrectable + 1 && cfg_err_corrected == corrected) begin
          detected_uncorrectable++;
          expect_error(way, set, 2);
        end else if (cfg_err_corrected == corrected + 1 && cfg_err_uncorrectable == uncorrectable) begin
          moved = $countones(rewritten[ENTRY_W-1:0] ^ struck[ENTRY_W-1:0]);
          if (moved != 1) begin
            fail($sformatf("%s: corrected into %h, %0d bits from the stored %h, where a correction changes one",
                           label, rewritten, moved, struck));
          end
          miscorrected += (rewritten != original) ? 1 : 0;
          model.entry_state[set][way] = rewritten[47:46];
          model.entry_tag[set][way] = rewritten[45:16];
          model.entry_presence[set][way] = rewritten[15:0];
          expect_error(way, set, 1);
        end else begin
          fail($sformatf("%s: counts moved by %0d corrected and %0d uncorrectable, where SEC-DED detects the error",
                         label, cfg_err_corrected - corrected, cfg_err_uncorrectable - uncorrectable));
        end
        expected.push_back(model.lookup(BOP_QUERY, 4'(i), 8'(set), tag, tag[11:0] ^ {8'(set), 4'd0}, INSERT));
        labels.push_back({label, ", query"});
        check_results();
        release_victims();
        sweep(set, label);
      end
      if ((pattern + 1) % 8 == 0) begin
        $display("cycle %0d: three-bit patterns %0d to %0d in every way, %0d poisoned and %0d miscorrected so far",
                 cycle, pattern - 7, pattern, detected_uncorrectable, miscorrected);
      end
    end
  endtask

  // Bits of a single or a double error, moved along the word by a case number
  function automatic logic [ENTRY_W-1:0] error_mask(int flipped, int way, int number);
    if (flipped == 1) begin
      return ENTRY_W'(1) << ((way + 3 * number) % ENTRY_W);
    end
    return ENTRY_W'(3) << ((way + 5 * number) % (ENTRY_W - 1));
  endfunction

  function automatic string error_text(int flipped);
    return (flipped == 1) ? "single" : "double";
  endfunction

  // Count the live ways of a set beside a pair that a lookup can still add a cluster to
  function automatic int writable(int set, int first, int second);
    int count;
    count = 0;
    for (int way = 0; way < WAYS; way++) begin
      if (way != first && way != second && live(set, way) && lowest_absent(model.entry_presence[set][way]) >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Send a lookup that adds a cluster to a live way other than the pair, so that it writes
  task automatic write_other(int set, int first, int second, int index, string label);
    int way;
    way = (second + 1 + 2 * index) % WAYS;
    for (int step = 0; way == first || way == second || !live(set, way) ||
         lowest_absent(model.entry_presence[set][way]) < 0; step++) begin
      if (step == WAYS) begin
        fail($sformatf("%s: bench error, no way left to write", label));
      end
      way = (way + 1) % WAYS;
    end
    lookup(BOP_READ_SHARED, lowest_absent(model.entry_presence[set][way]), set, model.entry_tag[set][way],
           $sformatf("%s, writing lookup %0d", label, index));
  endtask

  // Both words are in error when the set is read, and two queries follow at a gap
  task automatic together_case(int set, int first, int first_flipped, int second, int second_flipped, int gap,
                               int number, string label);
    flush_history();
    strike(first, set, error_mask(first_flipped, first, number));
    expect_error(first, set, first_flipped);
    strike(second, set, error_mask(second_flipped, second, number + 1));
    expect_error(second, set, second_flipped);
    lookup(BOP_QUERY, number % CLUSTERS, set, model.entry_tag[set][first], {label, ", first lookup"});
    pause(gap - 1);
    lookup(BOP_QUERY, (number + 8) % CLUSTERS, set, model.entry_tag[set][second], {label, ", second lookup"});
    settle();
    sweep(set, label);
  endtask

  // The first word is found by the first of several writing lookups of other
  // ways, and the second strikes after the last of them has read the set and
  // before the query of its line does, while their writes, and as many as two
  // written earlier, are queued or held in the history. Writes to the spare
  // set sent behind them push them deeper into the queue.
  task automatic staggered_case(int set, int first, int first_flipped, int second, int second_flipped,
                                int earlier, int writers, int behind, int gap, int number, string label);
    flush_history();
    for (int i = 0; i < earlier; i++) begin
      write_other(set, first, second, WAYS - 1 - i, {label, ", earlier"});
    end
    if (earlier > 0) begin
      settle();
    end
    strike(first, set, error_mask(first_flipped, first, number));
    expect_error(first, set, first_flipped);
    for (int i = 0; i < writers; i++) begin
      write_other(set, first, second, i, label);
    end
    repeat (behind) begin
      write_spare();
    end
    pause(gap - 1);
    expect_error(second, set, second_flipped);
    lookup(BOP_QUERY, (number + 8) % CLUSTERS, set, model.entry_tag[set][second], {label, ", query after the strike"});
    pause(1);
    strike(second, set, error_mask(second_flipped, second, number + 1));
    settle();
    sweep(set, label);
  endtask

  // Errors in two ways of one set at once, for every pair of ways: both
  // single, both double, and each mix, found together and staggered
  task automatic run_two_ways();
    int    set;
    int    first;
    int    second;
    int    first_flipped;
    int    second_flipped;
    int    number;
    string label;
    number = 0;
    set = -1;
    for (int staggered = 0; staggered < 2; staggered++) begin
      for (int kind = 0; kind < 4; kind++) begin
        first_flipped = (kind == 0 || kind == 2) ? 1 : 2;
        second_flipped = (kind == 0 || kind == 3) ? 1 : 2;
        for (int round = 0; round < WAYS - 1; round++) begin
          // Pair the ways as in a round-robin schedule, so every pair meets once
          for (int match = 0; match < WAYS / 2; match++) begin
            first = (match == 0) ? WAYS - 1 : (round + match) % (WAYS - 1);
            second = (match == 0) ? round : (round + WAYS - 1 - match) % (WAYS - 1);
            if ((first + second) % 2 == 1) begin
              first += second;
              second = first - second;
              first -= second;
            end
            if (set < 0 || !live(set, first) || !live(set, second) || writable(set, first, second) < 4) begin
              fresh_set(set);
            end
            label = $sformatf("%s and %s errors, %s, in ways %0d and %0d of set %0d", error_text(first_flipped),
                              error_text(second_flipped), staggered ? "staggered" : "together", first, second, set);
            if (staggered) begin
              staggered_case(set, first, first_flipped, second, second_flipped, (first + second) % 3,
                             1 + (first + round) % 6, 0, 1 + (3 * first + second) % 6, number, label);
            end else begin
              together_case(set, first, first_flipped, second, second_flipped, 1 + (3 * first + second) % 6,
                            number, label);
            end
            number++;
          end
        end
        $display("cycle %0d: %s and %s errors, %s, in every pair of ways", cycle, error_text(first_flipped),
                 error_text(second_flipped), staggered ? "staggered" : "together");
      end
    end
  endtask

  // A strike on each way while the set's other writes sit at every depth of
  // the queue and the history: none or two written earlier, one to three
  // writing lookups, none to five writes to the spare set behind them, and
  // the query one or two cycles after the last
  task automatic run_history();
    int    set;
    int    first;
    int    first_flipped;
    int    second_flipped;
    int    number;
    string label;
    number = 0;
    set = -1;
    for (int way = 0; way < WAYS; way++) begin
      for (int earlier = 0; earlier <= 2; earlier += 2) begin
        for (int writers = 1; writers <= 3; writers++) begin
          for (int behind = 0; behind <= 5; behind++) begin
            for (int gap = 1; gap <= 2; gap++) begin
              first = (way + writers + behind + 1) % WAYS;
              first = (first == way) ? (way + 1) % WAYS : first;
              first_flipped = 1 + (gap + behind) % 2;
              second_flipped = 1 + (writers + earlier / 2) % 2;
              if (set < 0 || !live(set, first) || !live(set, way) || writable(set, first, way) < 4) begin
                fresh_set(set);
              end
              label = $sformatf("%s error in way %0d of set %0d after %0d earlier, %0d writing and %0d spare writes, gap %0d, %s error in way %0d",
                                error_text(second_flipped), way, set, earlier, writers, behind, gap,
                                error_text(first_flipped), first);
              staggered_case(set, first, first_flipped, way, second_flipped, earlier, writers, behind, gap, number,
                             label);
              number++;
            end
          end
        end
      end
      $display("cycle %0d: way %0d struck behind every depth of writes", cycle, way);
    end
  endtask

  // Find the corrected words that the bank left in error, one a lookup
  task automatic clear_left(int set, string label);
    bit any;
    do begin
      any = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        any |= model.entry_error[set][way] != ERROR_NONE;
      end
      if (any) begin
        lookup(BOP_QUERY, 0, set, new_tag(set), {label, ", lookup of a word left in error"});
        settle();
      end
    end while (any);
  endtask

  // Check the rise of both counts over one lookup
  task automatic check_counts(bit [15:0] corrected, bit [15:0] uncorrectable, int corrected_rise,
                              int uncorrectable_rise, string label);
    int corrected_seen;
    int uncorrectable_seen;
    corrected_seen = int'(cfg_err_corrected) - int'(corrected);
    uncorrectable_seen = int'(cfg_err_uncorrectable) - int'(uncorrectable);
    if (corrected_seen != corrected_rise || uncorrectable_seen != uncorrectable_rise) begin
      fail($sformatf("%s: counts rose by %0d corrected and %0d uncorrectable, expected %0d and %0d", label,
                     corrected_seen, uncorrectable_seen, corrected_rise, uncorrectable_rise));
    end
  endtask

  // One lookup meets several erroneous words of one kind or of both, and
  // each count goes up by one for it
  task automatic count_case(int singles, int doubles, int first, int number);
    int              set;
    int              way;
    int              flipped;
    bit [15:0]       corrected;
    bit [15:0]       uncorrectable;
    sf_bank_result_t answer;
    string           label;
    fresh_set(set);
    label = $sformatf("%0d single and %0d double errors from way %0d of set %0d", singles, doubles, first, set);
    flush_history();
    for (int i = 0; i < singles + doubles; i++) begin
      way = (first + 5 * i) % WAYS;
      flipped = (i < singles) ? 1 : 2;
      strike(way, set, error_mask(flipped, way, number + i));
      expect_error(way, set, flipped);
    end
    corrected = cfg_err_corrected;
    uncorrectable = cfg_err_uncorrectable;
    lookup(BOP_QUERY, number % CLUSTERS, set, model.entry_tag[set][first], {label, ", one lookup"});
    drain();
    answer = observed[$];
    check_counts(corrected, uncorrectable, (singles > 0) ? 1 : 0, (doubles > 0) ? 1 : 0,
                 {label, ", one lookup"});
    if (answer.status[ST_BIT_CORRECTED] != (singles > 0)) begin
      fail($sformatf("%s: status %h after one lookup", label, answer.status));
    end
    check_results();
    release_victims();
    clear_left(set, label);
    sweep(set, label);
  endtask

  // Several words of one set in error when one lookup reads it: two to all
  // sixteen single errors, as many double errors, and mixes of both
  task automatic run_count_once();
    int singles [16] = '{2, 3, 4, 8, 16, 0, 0, 0, 0, 0, 1, 2, 1, 2, 5, 8};
    int doubles [16] = '{0, 0, 0, 0, 0, 2, 3, 4, 8, 16, 1, 1, 2, 2, 3, 8};
    int number;
    number = 0;
    for (int round = 0; round < 4; round++) begin
      foreach (singles[i]) begin
        count_case(singles[i], doubles[i], (5 * i + 4 * round) % WAYS, number);
        number++;
      end
      $display("cycle %0d: round %0d, every mix of errors counted once a lookup", cycle, round);
    end
  endtask

  // Two or three corrected words of one set: the lookup that corrects them
  // writes every one back, so the macros hold the corrected words and the
  // next lookup of the set finds nothing
  task automatic run_write_back_all();
    int              set;
    int              ways [3];
    logic [63:0]     original [3];
    int              count;
    int              stride;
    int              position;
    bit [15:0]       corrected;
    bit [15:0]       uncorrectable;
    sf_bank_result_t answer;
    string           label;
    write_back_all = 1'b1;
    for (int number = 0; number < 2 * WAYS; number++) begin
      count = (number < WAYS) ? 2 : 3;
      stride = 3 + number % 5;
      fresh_set(set);
      label = $sformatf("single errors in %0d ways of set %0d", count, set);
      flush_history();
      for (int i = 0; i < count; i++) begin
        ways[i] = (number + stride * i) % WAYS;
        position = (7 * ways[i] + 11 * number + 13 * i) % ENTRY_W;
        original[i] = stored_word(ways[i], set);
        strike(ways[i], set, ENTRY_W'(1) << position);
        expect_error(ways[i], set, 1);
        label = {label, $sformatf(", bit %0d of way %0d", position, ways[i])};
      end
      lookup(BOP_QUERY, number % CLUSTERS, set, model.entry_tag[set][ways[0]], {label, ", query"});
      drain();
      for (int i = 0; i < count; i++) begin
        if (stored_word(ways[i], set) !== original[i]) begin
          fail($sformatf("%s: way %0d stores %h after the lookup that corrected it, not the corrected word %h", label,
                         ways[i], stored_word(ways[i], set), original[i]));
        end
      end
      check_results();
      release_victims();

      // Read the set again
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      lookup(BOP_QUERY, (number + 8) % CLUSTERS, set, model.entry_tag[set][ways[1]], {label, ", next lookup"});
      drain();
      answer = observed[$];
      if (answer.status[ST_BIT_CORRECTED]) begin
        fail($sformatf("%s: the next lookup of the set reported a correction, status %h", label, answer.status));
      end
      check_counts(corrected, uncorrectable, 0, 0, {label, ", next lookup"});
      check_results();
      release_victims();
      sweep(set, label);
      if ((number + 1) % 8 == 0) begin
        $display("cycle %0d: %0d sets with corrected words all written back", cycle, number + 1);
      end
    end
  endtask

  // A writing lookup updates one way, and a single error strikes that word
  // some cycles after the update's macro write, with nothing written since.
  // The next lookup of the set must report, count and write back the error.
  task automatic expiry_case(int set, int way, int delay, int number);
    logic [63:0]     previous;
    logic [63:0]     written;
    int              waited;
    int              cluster;
    int              position;
    bit [15:0]       corrected;
    bit [15:0]       uncorrectable;
    sf_bank_result_t answer;
    string           label;
    position = (7 * way + 3 * number) % ENTRY_W;
    label = $sformatf("single error in bit %0d of way %0d, set %0d, %0d cycles after the macro write of its update",
                      position, way, set, delay);
    flush_history();
    cluster = lowest_absent(model.entry_presence[set][way]);
    if (cluster < 0) begin
      fail($sformatf("%s: bench error, every cluster is present", label));
    end
    previous = stored_word(way, set);
    lookup(BOP_READ_SHARED, cluster, set, model.entry_tag[set][way], {label, ", update"});

    // Wait for the update's macro write
    waited = 0;
    while (stored_word(way, set) === previous) begin
      pause(1);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("%s: bench error, the update never reached the macro", label));
      end
    end
    written = stored_word(way, set);
    pause(delay);

    // Strike and read the set
    strike(way, set, ENTRY_W'(1) << position);
    expect_error(way, set, 1);
    corrected = cfg_err_corrected;
    uncorrectable = cfg_err_uncorrectable;
    lookup(BOP_QUERY, (cluster + 1) % CLUSTERS, set, model.entry_tag[set][(way + 5) % WAYS], {label, ", next lookup"});
    drain();
    answer = observed[$];
    if (!answer.status[ST_BIT_CORRECTED]) begin
      fail($sformatf("%s: the lookup after the strike reported no correction, status %h", label, answer.status));
    end
    check_counts(corrected, uncorrectable, 1, 0, {label, ", next lookup"});
    if (stored_word(way, set) !== written) begin
      fail($sformatf("%s: way %0d stores %h after the lookup that corrected it, not the corrected word %h", label, way,
                     stored_word(way, set), written));
    end
    check_results();
    release_victims();
    check_words(set, label);
  endtask

  // Strikes on each way 3, 4 and 9 cycles after an update's macro write
  task automatic run_history_expiry();
    int set;
    int delays [3] = '{3, 4, 9};
    int number;
    number = 0;
    for (int way = 0; way < WAYS; way++) begin
      fresh_set(set);
      foreach (delays[i]) begin
        expiry_case(set, way, delays[i], number);
        number++;
      end
      $display("cycle %0d: way %0d struck after the macro write of its update", cycle, way);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "single";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    model = new();

    reset_bank();
    $display("cycle %0d: initialization done, test %s", cycle, test);

    case (test)
      "single": run_single();
      "double": run_double();
      "triple": run_triple();
      "two_ways": run_two_ways();
      "history": run_history();
      "count_once": run_count_once();
      "write_back_all": run_write_back_all();
      "history_expiry": run_history_expiry();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("summary: %0d lookups, %0d strikes, %0d corrected and %0d poisoned-set answers", lookups, strikes,
             corrected_answers, poisoned_answers);
    $display("summary: counts since the last reset %0d corrected, %0d uncorrectable", cfg_err_corrected, cfg_err_uncorrectable);
    if (test == "triple") begin
      $display("summary: three-bit errors %0d poisoned, %0d miscorrected", detected_uncorrectable, miscorrected);
    end
    if (test == "two_ways" || test == "count_once") begin
      $display("summary: %0d lookups met several erroneous words, and %0d corrected words were left in error for the next lookup",
               several_words, left_in_error);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
