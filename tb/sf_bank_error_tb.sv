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
  int              slot = 0;
  int              sent_slot = 0;
  logic [63:0]     snapshot_word [WAYS];
  logic [ENTRY_DATA_W-1:0] snapshot_entry [WAYS];

  // Tallies for the closing summary
  int lookups = 0;
  int strikes = 0;
  int corrected_answers = 0;
  int poisoned_answers = 0;
  int miscorrected = 0;
  int detected_uncorrectable = 0;
  int several_words = 0;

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

  // Enable, write enable and address at the pins of one way's macro, which
  // it takes at the coming edge
  function automatic logic [9:0] macro_pins(int way);
    case (way)
      0: return {dut.\g_way[0].u_tag.u_macro .ce_in, dut.\g_way[0].u_tag.u_macro .we_in, dut.\g_way[0].u_tag.u_macro .addr_in};
      1: return {dut.\g_way[1].u_tag.u_macro .ce_in, dut.\g_way[1].u_tag.u_macro .we_in, dut.\g_way[1].u_tag.u_macro .addr_in};
      2: return {dut.\g_way[2].u_tag.u_macro .ce_in, dut.\g_way[2].u_tag.u_macro .we_in, dut.\g_way[2].u_tag.u_macro .addr_in};
      3: return {dut.\g_way[3].u_tag.u_macro .ce_in, dut.\g_way[3].u_tag.u_macro .we_in, dut.\g_way[3].u_tag.u_macro .addr_in};
      4: return {dut.\g_way[4].u_tag.u_macro .ce_in, dut.\g_way[4].u_tag.u_macro .we_in, dut.\g_way[4].u_tag.u_macro .addr_in};
      5: return {dut.\g_way[5].u_tag.u_macro .ce_in, dut.\g_way[5].u_tag.u_macro .we_in, dut.\g_way[5].u_tag.u_macro .addr_in};
      6: return {dut.\g_way[6].u_tag.u_macro .ce_in, dut.\g_way[6].u_tag.u_macro .we_in, dut.\g_way[6].u_tag.u_macro .addr_in};
      7: return {dut.\g_way[7].u_tag.u_macro .ce_in, dut.\g_way[7].u_tag.u_macro .we_in, dut.\g_way[7].u_tag.u_macro .addr_in};
      8: return {dut.\g_way[8].u_tag.u_macro .ce_in, dut.\g_way[8].u_tag.u_macro .we_in, dut.\g_way[8].u_tag.u_macro .addr_in};
      9: return {dut.\g_way[9].u_tag.u_macro .ce_in, dut.\g_way[9].u_tag.u_macro .we_in, dut.\g_way[9].u_tag.u_macro .addr_in};
      10: return {dut.\g_way[10].u_tag.u_macro .ce_in, dut.\g_way[10].u_tag.u_macro .we_in, dut.\g_way[10].u_tag.u_macro .addr_in};
      11: return {dut.\g_way[11].u_tag.u_macro .ce_in, dut.\g_way[11].u_tag.u_macro .we_in, dut.\g_way[11].u_tag.u_macro .addr_in};
      12: return {dut.\g_way[12].u_tag.u_macro .ce_in, dut.\g_way[12].u_tag.u_macro .we_in, dut.\g_way[12].u_tag.u_macro .addr_in};
      13: return {dut.\g_way[13].u_tag.u_macro .ce_in, dut.\g_way[13].u_tag.u_macro .we_in, dut.\g_way[13].u_tag.u_macro .addr_in};
      14: return {dut.\g_way[14].u_tag.u_macro .ce_in, dut.\g_way[14].u_tag.u_macro .we_in, dut.\g_way[14].u_tag.u_macro .addr_in};
      default: return {dut.\g_way[15].u_tag.u_macro .ce_in, dut.\g_way[15].u_tag.u_macro .we_in, dut.\g_way[15].u_tag.u_macro .addr_in};
    endcase
  endfunction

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

  // Enable, write enable and address at the pins of one way's macro, which
  // it takes at the coming edge
  function automatic logic [9:0] macro_pins(int way);
    case (way)
      0: return {dut.g_way[0].u_tag.u_macro.ce_in, dut.g_way[0].u_tag.u_macro.we_in, dut.g_way[0].u_tag.u_macro.addr_in};
      1: return {dut.g_way[1].u_tag.u_macro.ce_in, dut.g_way[1].u_tag.u_macro.we_in, dut.g_way[1].u_tag.u_macro.addr_in};
      2: return {dut.g_way[2].u_tag.u_macro.ce_in, dut.g_way[2].u_tag.u_macro.we_in, dut.g_way[2].u_tag.u_macro.addr_in};
      3: return {dut.g_way[3].u_tag.u_macro.ce_in, dut.g_way[3].u_tag.u_macro.we_in, dut.g_way[3].u_tag.u_macro.addr_in};
      4: return {dut.g_way[4].u_tag.u_macro.ce_in, dut.g_way[4].u_tag.u_macro.we_in, dut.g_way[4].u_tag.u_macro.addr_in};
      5: return {dut.g_way[5].u_tag.u_macro.ce_in, dut.g_way[5].u_tag.u_macro.we_in, dut.g_way[5].u_tag.u_macro.addr_in};
      6: return {dut.g_way[6].u_tag.u_macro.ce_in, dut.g_way[6].u_tag.u_macro.we_in, dut.g_way[6].u_tag.u_macro.addr_in};
      7: return {dut.g_way[7].u_tag.u_macro.ce_in, dut.g_way[7].u_tag.u_macro.we_in, dut.g_way[7].u_tag.u_macro.addr_in};
      8: return {dut.g_way[8].u_tag.u_macro.ce_in, dut.g_way[8].u_tag.u_macro.we_in, dut.g_way[8].u_tag.u_macro.addr_in};
      9: return {dut.g_way[9].u_tag.u_macro.ce_in, dut.g_way[9].u_tag.u_macro.we_in, dut.g_way[9].u_tag.u_macro.addr_in};
      10: return {dut.g_way[10].u_tag.u_macro.ce_in, dut.g_way[10].u_tag.u_macro.we_in, dut.g_way[10].u_tag.u_macro.addr_in};
      11: return {dut.g_way[11].u_tag.u_macro.ce_in, dut.g_way[11].u_tag.u_macro.we_in, dut.g_way[11].u_tag.u_macro.addr_in};
      12: return {dut.g_way[12].u_tag.u_macro.ce_in, dut.g_way[12].u_tag.u_macro.we_in, dut.g_way[12].u_tag.u_macro.addr_in};
      13: return {dut.g_way[13].u_tag.u_macro.ce_in, dut.g_way[13].u_tag.u_macro.we_in, dut.g_way[13].u_tag.u_macro.addr_in};
      14: return {dut.g_way[14].u_tag.u_macro.ce_in, dut.g_way[14].u_tag.u_macro.we_in, dut.g_way[14].u_tag.u_macro.addr_in};
      default: return {dut.g_way[15].u_tag.u_macro.ce_in, dut.g_way[15].u_tag.u_macro.we_in, dut.g_way[15].u_tag.u_macro.addr_in};
    endcase
  endfunction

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

  // Tell whether the way's macro writes the set at the coming edge
  function automatic bit write_coming(int way, int set);
    logic [9:0] pins;
    pins = macro_pins(way);
    return pins[9] === 1'b1 && pins[8] === 1'b1 && pins[7:0] === 8'(set);
  endfunction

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

  // Start the coming cycle at the falling edge with no request
  task automatic next_cycle();
    @(negedge clk);
    take_due();
    req_valid = 1'b0;
    slot++;
  endtask

  // Leave the coming cycle without a request, which pays one owed write slot
  task automatic pause(int cycles);
    repeat (cycles) begin
      next_cycle();
      if (owed > 0) begin
        owed--;
      end
    end
  endtask

  // Drive a request in the cycle just started, which must owe no write slot
  task automatic drive(bit [2:0] op, bit [3:0] cluster, bit [7:0] set, bit [29:0] tag);
    if (owed > 0) begin
      fail("bench error, a request in a cycle that owes the bank a write slot");
    end
    req_valid = 1'b1;
    req_op = op;
    req_cluster = cluster;
    req_set = set;
    req_tag = tag;
    req_sig = tag[11:0] ^ {set, 4'd0};
    sent_slot = slot;
    lookups++;
  endtask

  // Drive one request in the coming cycle, after the write slots that the bank is owed
  task automatic send(bit [2:0] op, bit [3:0] cluster, bit [7:0] set, bit [29:0] tag);
    next_cycle();
    while (owed > 0) begin
      owed--;
      next_cycle();
    end
    drive(op, cluster, set, tag);
  endtask

  // Queue the model's answer for a lookup
  task automatic predict(bit [2:0] op, int cluster, int set, bit [29:0] tag, string label);
    int singles;
    int doubles;
    singles = 0;
    doubles = 0;
    for (int way = 0; way < WAYS; way++) begin
      singles += (model.entry_error[set][way] == ERROR_SINGLE) ? 1 : 0;
      doubles += (model.entry_error[set][way] == ERROR_DOUBLE) ? 1 : 0;
    end
    if (singles > 1 || doubles > 1) begin
      several_words++;
    end
    expected.push_back(model.lookup(op, 4'(cluster), 8'(set), tag, tag[11:0] ^ {8'(set), 4'd0}, INSERT));
    labels.push_back(label);
  endtask

  // Send a lookup and queue the model's answer
  task automatic lookup(bit [2:0] op, int cluster, int set, bit [29:0] tag, string label);
    predict(op, cluster, set, tag, label);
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

  function automatic logic [ENTRY_DATA_W-1:0] entry_data(int set, int way);
    return {model.entry_state[set][way], model.entry_tag[set][way], model.entry_presence[set][way]};
  endfunction

  // Check that every word of the set holds the model's entry and zeros above
  // its check bits. Its check bits are judged by the next lookup of the set.
  // A freed entry is compared by its state alone, since no tag or presence is
  // defined for INVALID.
  task automatic check_words(int set, string label);
    logic [63:0] word;
    bit          same;
    for (int way = 0; way < WAYS; way++) begin
      word = stored_word(way, set);
      if (model.entry_state[set][way] == STATE_INVALID) begin
        same = word[ENTRY_DATA_W-1:ENTRY_DATA_W-2] == STATE_INVALID;
      end else begin
        same = word[ENTRY_DATA_W-1:0] == entry_data(set, way);
      end
      if (word[63:ENTRY_W] != '0 || !same) begin
        fail($sformatf("%s: way %0d of set %0d stores %h, the entry is state %0d tag %h presence %h", label, way, set,
                       word, model.entry_state[set][way], model.entry_tag[set][way], model.entry_presence[set][way]));
      end
    end
  endtask

  // Keep every word of the set and its entry before the strikes of a case
  task automatic take_snapshot(int set);
    for (int way = 0; way < WAYS; way++) begin
      snapshot_word[way] = stored_word(way, set);
      snapshot_entry[way] = entry_data(set, way);
    end
  endtask

  // Check every word of the set after the lookups of a case. A way whose entry
  // they left as it was must hold its word from before the strikes, check bits
  // included, so each corrected word must have been written back exactly.
  task automatic check_set(int set, string label);
    check_words(set, label);
    for (int way = 0; way < WAYS; way++) begin
      if (entry_data(set, way) == snapshot_entry[way] && stored_word(way, set) !== snapshot_word[way]) begin
        fail($sformatf("%s: way %0d of set %0d stores %h after its lookups, not its word %h from before the strike",
                       label, way, set, stored_word(way, set), snapshot_word[way]));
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

  // Write the spare set twice and let the bank go idle, so that a case starts
  // with no write of its own set waiting or in the history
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
  // before the query of its line does, while their writes are queued or held
  // in the history, behind as many as two written earlier. Writes to the
  // spare set sent behind them push them deeper into the queue.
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

  // Choose a request that rewrites a way: a cluster added, a READ_UNIQUE that
  // changes the presence, an EVICT, or an allocating miss for kind 3 and for a
  // way that holds no line
  task automatic writing_request(int set, int way, int kind, output bit [2:0] op, output int cluster,
                                 output bit [29:0] tag);
    int absent;
    absent = lowest_absent(model.entry_presence[set][way]);
    tag = model.entry_tag[set][way];
    if (!live(set, way) || kind % 4 == 3) begin
      op = BOP_READ_SHARED;
      cluster = way;
      tag = new_tag(set);
    end else if (kind % 4 == 2) begin
      op = BOP_EVICT;
      cluster = lowest_present(model.entry_presence[set][way]);
    end else if (kind % 4 == 0 && absent >= 0) begin
      op = BOP_READ_SHARED;
      cluster = absent;
    end else begin
      op = BOP_READ_UNIQUE;
      cluster = (absent >= 0) ? absent : 0;
    end
  endtask

  // Predict the way that an allocating miss of the set takes next: the lowest
  // INVALID candidate, else the lowest candidate with the largest RRPV. A
  // word that the lookup will find uncorrectable is poisoned first and is no
  // candidate.
  function automatic int victim_way(int set);
    int chosen;
    int largest;
    chosen = -1;
    largest = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (model.entry_state[set][way] != STATE_POISONED && model.entry_error[set][way] != ERROR_DOUBLE) begin
        if (model.entry_state[set][way] == STATE_INVALID) begin
          return way;
        end
        if (int'(model.rrpv(set, way)) > largest) begin
          largest = int'(model.rrpv(set, way));
          chosen = way;
        end
      end
    end
    return chosen;
  endfunction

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

  // A writing lookup updates one way, and reads of the updated line follow in
  // every cycle until the bank takes the write slot, so each reads the macros
  // before the write and takes the update from the history. A single error
  // then strikes the word at the first falling edge after the write, or at
  // the last one before the next lookup reads the macros, 1 to 9 edges after
  // the write. The reads before the write must not see it, and that next
  // lookup must report, count and write it back.
  task automatic read_after_write_case(int set, int way, int reads, bit early, int number);
    logic [63:0]             previous;
    logic [63:0]             written;
    logic [ENTRY_DATA_W-1:0] updated;
    bit [2:0]                op;
    int                      cluster;
    bit [29:0]               tag;
    int                      waited;
    int                      strike_at;
    int                      last;
    int                      position;
    bit [15:0]               corrected;
    bit [15:0]               uncorrectable;
    sf_bank_result_t         answer;
    string                   label;
    position = (5 * way + 7 * number) % ENTRY_W;
    strike_at = early ? 1 : reads;
    label = $sformatf("single error in bit %0d of way %0d, set %0d, struck at falling edge %0d after the macro write of its update, read %0d edges after the write",
                      position, way, set, strike_at, reads);
    corrected = cfg_err_corrected;
    uncorrectable = cfg_err_uncorrectable;
    previous = stored_word(way, set);
    writing_request(set, way, number % 2, op, cluster, tag);
    lookup(op, cluster, set, tag, {label, ", update"});
    updated = entry_data(set, way);

    // Read the line in every cycle until the write
    waited = 0;
    next_cycle();
    while (!write_coming(way, set)) begin
      if (owed > 0) begin
        owed--;
      end else begin
        predict(BOP_QUERY, (cluster + waited + 1) % CLUSTERS, set, model.entry_tag[set][way],
                $sformatf("%s, read %0d before the write", label, waited + 1));
        drive(BOP_QUERY, 4'((cluster + waited + 1) % CLUSTERS), 8'(set), model.entry_tag[set][way]);
      end
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("%s: bench error, the update never reached the macro", label));
      end
      next_cycle();
    end

    // Strike the word and send the next lookup
    last = (strike_at > reads - 1) ? strike_at : reads - 1;
    for (int step = 0; step <= last; step++) begin
      if (step > 0) begin
        next_cycle();
      end
      if (step != reads - 1 && owed > 0) begin
        owed--;
      end
      if (step == 1) begin
        if (stored_word(way, set) === previous) begin
          fail($sformatf("%s: bench error, the write shown at the macro's pins did not land", label));
        end
        written = stored_word(way, set);
      end
      if (step == strike_at) begin
        strike(way, set, ENTRY_W'(1) << position);
      end
      if (step == reads - 1) begin
        expect_error(way, set, 1);
        case (number % 3)
          0: begin
            op = BOP_QUERY;
            cluster = number % CLUSTERS;
            tag = model.entry_tag[set][(way + 5) % WAYS];
          end
          1: begin
            op = BOP_QUERY;
            cluster = number % CLUSTERS;
            tag = model.entry_tag[set][way];
          end
          default: begin
            writing_request(set, way, 0, op, cluster, tag);
          end
        endcase
        predict(op, cluster, set, tag, {label, ", next lookup"});
        drive(op, 4'(cluster), 8'(set), tag);
      end
    end

    // Check the answer, the counts and the word
    drain();
    answer = observed[$];
    if (!answer.status[ST_BIT_CORRECTED]) begin
      fail($sformatf("%s: the lookup after the strike reported no correction, status %h", label, answer.status));
    end
    check_counts(corrected, uncorrectable, 1, 0, {label, ", next lookup"});
    if (entry_data(set, way) == updated && stored_word(way, set) !== written) begin
      fail($sformatf("%s: way %0d stores %h after the lookup that corrected it, not the corrected word %h", label, way,
                     stored_word(way, set), written));
    end
    check_results();
    release_victims();
    sweep(set, label);
  endtask

  // Strikes on each way 1, 2, 3, 4 and 9 cycles after an update's macro
  // write, each read by a lookup sent after it, then strikes between the
  // write and a lookup already sent, which reads the macros 1, 2, 3, 4 or 9
  // edges after the write
  task automatic run_history_expiry();
    int set;
    int delays [5] = '{1, 2, 3, 4, 9};
    int number;
    number = 0;
    for (int way = 0; way < WAYS; way++) begin
      fresh_set(set);
      foreach (delays[i]) begin
        expiry_case(set, way, delays[i], number);
        number++;
      end
      foreach (delays[i]) begin
        read_after_write_case(set, way, delays[i], 1'b1, number);
        number++;
        if (delays[i] > 1) begin
          read_after_write_case(set, way, delays[i], 1'b0, number);
          number++;
        end
      end
      $display("cycle %0d: way %0d struck after the macro write of its update", cycle, way);
    end
  endtask

  // Single errors in the way that an allocating miss takes as its victim,
  // alone and beside up to three other corrected ways. The misses age the set,
  // so the victims walk over every way. The victim leaves with its corrected
  // tag and presence, its way then holds the new line, and every other
  // corrected word is written back.
  task automatic run_victim_corrected();
    int        edges [8] = '{46, 47, 0, 15, 16, 45, 48, 54};
    int        set;
    int        victim;
    int        way;
    int        step;
    int        position;
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    string     label;
    set = 0;
    for (int number = 0; number < 64; number++) begin
      if (number % 32 == 0) begin
        fresh_set(set);
      end
      victim = victim_way(set);
      step = 1 + 2 * (number % 7);
      position = (number % 16 < 8) ? edges[number % 8] : (7 * number + 3 * victim) % ENTRY_W;
      label = $sformatf("single error in bit %0d of victim way %0d, set %0d", position, victim, set);
      take_snapshot(set);
      strike(victim, set, ENTRY_W'(1) << position);
      expect_error(victim, set, 1);
      for (int i = 1; i <= number % 4; i++) begin
        way = (victim + step * i) % WAYS;
        position = (5 * way + number + i) % ENTRY_W;
        strike(way, set, ENTRY_W'(1) << position);
        expect_error(way, set, 1);
        label = {label, $sformatf(", bit %0d of way %0d", position, way)};
      end

      // Allocate into the set
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      lookup((number % 2 == 0) ? BOP_READ_SHARED : BOP_READ_UNIQUE, number % CLUSTERS, set, new_tag(set),
             {label, ", allocating miss"});
      if (model.last_lookup_way() != victim) begin
        fail($sformatf("%s: bench error, the model allocated way %0d", label, model.last_lookup_way()));
      end
      drain();
      check_counts(corrected, uncorrectable, 1, 0, {label, ", allocating miss"});
      check_results();
      release_victims();
      check_set(set, label);
      sweep(set, label);
      if ((number + 1) % 16 == 0) begin
        $display("cycle %0d: %0d victims allocated over a corrected word", cycle, number + 1);
      end
    end
  endtask

  // Corrected and uncorrectable words met by one lookup, for each kind of
  // lookup. Each corrected word is written back or rewritten by the lookup,
  // each uncorrectable one is rewritten as POISONED, each count rises by one,
  // and the next lookup finds no error.
  task automatic run_corrected_poisoned();
    int        singles_list [6] = '{1, 2, 3, 5, 8, 11};
    int        doubles_list [4] = '{1, 2, 3, 4};
    int        set;
    int        singles;
    int        doubles;
    int        first;
    int        way;
    int        flipped;
    int        corrected_way;
    int        poisoned_way;
    int        clean_way;
    bit [2:0]  op;
    int        cluster;
    bit [29:0] tag;
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    string     label;
    string     request;
    for (int number = 0; number < 48; number++) begin
      singles = singles_list[number % 6];
      doubles = doubles_list[(number / 6) % 4];
      first = (3 * number) % WAYS;
      fresh_set(set);
      take_snapshot(set);
      label = $sformatf("%0d single and %0d double errors from way %0d of set %0d", singles, doubles, first, set);
      for (int i = 0; i < singles + doubles; i++) begin
        way = (first + 5 * i) % WAYS;
        flipped = (i < singles) ? 1 : 2;
        strike(way, set, error_mask(flipped, way, number + i));
        expect_error(way, set, flipped);
      end

      // Choose the lookup
      corrected_way = first;
      poisoned_way = (first + 5 * singles) % WAYS;
      clean_way = (first + 5 * (singles + doubles)) % WAYS;
      cluster = number % CLUSTERS;
      case (number % 8)
        0: begin
          op = BOP_QUERY;
          tag = model.entry_tag[set][corrected_way];
          request = "query of a corrected line";
        end
        1: begin
          op = BOP_QUERY;
          tag = model.entry_tag[set][poisoned_way];
          request = "query of the lost line";
        end
        2: begin
          writing_request(set, corrected_way, 0, op, cluster, tag);
          request = "cluster added to a corrected line";
        end
        3: begin
          op = BOP_READ_SHARED;
          tag = model.entry_tag[set][poisoned_way];
          request = "read of the lost line";
        end
        4: begin
          op = BOP_READ_UNIQUE;
          tag = new_tag(set);
          request = "allocating miss";
        end
        5: begin
          op = BOP_EVICT;
          cluster = lowest_present(model.entry_presence[set][corrected_way]);
          tag = model.entry_tag[set][corrected_way];
          request = "eviction from a corrected line";
        end
        6: begin
          op = BOP_INVALIDATE;
          tag = model.entry_tag[set][corrected_way];
          request = "invalidation of a corrected line";
        end
        default: begin
          op = BOP_READ_SHARED;
          cluster = lowest_present(model.entry_presence[set][clean_way]);
          tag = model.entry_tag[set][clean_way];
          request = "read of a clean line by a present cluster";
        end
      endcase
      label = {label, ", ", request};

      // Look up the set and check every word
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      lookup(op, cluster, set, tag, label);
      drain();
      check_counts(corrected, uncorrectable, 1, 1, label);
      check_results();
      release_victims();
      check_set(set, label);
      sweep(set, label);
      if ((number + 1) % 8 == 0) begin
        $display("cycle %0d: %0d sets with corrected and poisoned words, every kind of lookup", cycle, number + 1);
      end
    end
  endtask

  // Two to sixteen corrected words in one set, met by one lookup of each
  // kind. Every word is written back or rewritten by that lookup, and the next
  // lookup of the set reports and counts nothing.
  task automatic run_many_corrected();
    int              set;
    int              first;
    int              way;
    int              position;
    bit [2:0]        op;
    int              cluster;
    bit [29:0]       tag;
    bit [15:0]       corrected;
    bit [15:0]       uncorrectable;
    sf_bank_result_t answer;
    string           label;
    for (int count = 2; count <= WAYS; count++) begin
      for (int kind = 0; kind < 7; kind++) begin
        first = (5 * count + kind) % WAYS;
        fresh_set(set);
        take_snapshot(set);
        label = $sformatf("%0d single errors from way %0d of set %0d", count, first, set);
        for (int i = 0; i < count; i++) begin
          way = (first + 3 * i) % WAYS;
          position = (11 * way + 7 * count + kind + i) % ENTRY_W;
          strike(way, set, ENTRY_W'(1) << position);
          expect_error(way, set, 1);
        end

        // Choose the lookup
        cluster = (count + kind) % CLUSTERS;
        tag = model.entry_tag[set][first];
        case (kind)
          0: begin
            op = BOP_QUERY;
            label = {label, ", query of a corrected line"};
          end
          1: begin
            op = BOP_QUERY;
            tag = new_tag(set);
            label = {label, ", query that misses"};
          end
          2: begin
            op = BOP_READ_SHARED;
            cluster = lowest_present(model.entry_presence[set][first]);
            label = {label, ", read by a present cluster"};
          end
          3: begin
            writing_request(set, first, 0, op, cluster, tag);
            label = {label, ", cluster added"};
          end
          4: begin
            writing_request(set, first, 1, op, cluster, tag);
            label = {label, ", READ_UNIQUE"};
          end
          5: begin
            op = BOP_READ_SHARED;
            tag = new_tag(set);
            label = {label, ", allocating miss"};
          end
          default: begin
            op = BOP_EVICT;
            cluster = lowest_present(model.entry_presence[set][first]);
            label = {label, ", eviction"};
          end
        endcase

        // Look up the set and check every word
        corrected = cfg_err_corrected;
        uncorrectable = cfg_err_uncorrectable;
        lookup(op, cluster, set, tag, label);
        drain();
        answer = observed[$];
        if (!answer.status[ST_BIT_CORRECTED]) begin
          fail($sformatf("%s: the lookup reported no correction, status %h", label, answer.status));
        end
        check_counts(corrected, uncorrectable, 1, 0, label);
        check_results();
        release_victims();
        check_set(set, label);

        // Read the set again
        way = (first + 3 * (count - 1)) % WAYS;
        corrected = cfg_err_corrected;
        uncorrectable = cfg_err_uncorrectable;
        lookup(BOP_QUERY, count % CLUSTERS, set, live(set, way) ? model.entry_tag[set][way] : new_tag(set),
               {label, ", next lookup"});
        drain();
        answer = observed[$];
        if (answer.status[ST_BIT_CORRECTED]) begin
          fail($sformatf("%s: the next lookup of the set reported a correction, status %h", label, answer.status));
        end
        check_counts(corrected, uncorrectable, 0, 0, {label, ", next lookup"});
        check_results();
        release_victims();
        sweep(set, label);
      end
      $display("cycle %0d: %0d corrected words in a set, every one written back", cycle, count);
    end
  endtask

  // A lookup that corrects words of a set, and the next lookup of that set in
  // the following cycle, which takes the first one's entries by forwarding.
  // The second must report and count nothing, and its answer must be exact.
  task automatic run_next_cycle();
    int              set;
    int              count;
    int              first;
    int              second;
    int              way;
    int              first_slot;
    bit [2:0]        op;
    int              cluster;
    bit [29:0]       tag;
    bit [15:0]       corrected;
    bit [15:0]       uncorrectable;
    sf_bank_result_t answer;
    string           label;
    string           request;
    for (int number = 0; number < 80; number++) begin
      count = 1 + (5 * number) % WAYS;
      first = (7 * number) % WAYS;
      fresh_set(set);
      take_snapshot(set);
      label = $sformatf("%0d single errors from way %0d of set %0d", count, first, set);
      for (int i = 0; i < count; i++) begin
        way = (first + 3 * i) % WAYS;
        strike(way, set, error_mask(1, way, number + i));
        expect_error(way, set, 1);
      end

      // Send the first lookup
      cluster = number % CLUSTERS;
      tag = model.entry_tag[set][first];
      case (number % 4)
        0: begin
          op = BOP_QUERY;
          request = "query";
        end
        1: begin
          writing_request(set, first, 0, op, cluster, tag);
          request = "cluster added";
        end
        2: begin
          op = BOP_READ_SHARED;
          tag = new_tag(set);
          request = "allocating miss";
        end
        default: begin
          op = BOP_EVICT;
          cluster = lowest_present(model.entry_presence[set][first]);
          request = "eviction";
        end
      endcase
      label = {label, ", ", request};
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      lookup(op, cluster, set, tag, label);
      first_slot = sent_slot;

      // Send the second in the next cycle
      second = (first + 3 * (number % count)) % WAYS;
      cluster = (number + 8) % CLUSTERS;
      tag = model.entry_tag[set][second];
      case ((number / 4) % 5)
        0: begin
          op = BOP_QUERY;
          request = "query";
        end
        1: begin
          writing_request(set, second, 0, op, cluster, tag);
          request = "cluster added";
        end
        2: begin
          op = BOP_READ_UNIQUE;
          tag = new_tag(set);
          request = "allocating miss";
        end
        3: begin
          op = BOP_EVICT;
          cluster = lowest_present(model.entry_presence[set][second]);
          request = "eviction";
        end
        default: begin
          op = BOP_INVALIDATE;
          request = "invalidation";
        end
      endcase
      label = {label, $sformatf(", then %s of way %0d in the next cycle", request, second)};
      lookup(op, cluster, set, tag, label);
      if (sent_slot != first_slot + 1) begin
        fail($sformatf("%s: bench error, the second lookup left %0d cycles after the first", label,
                       sent_slot - first_slot));
      end

      // Check both answers, the counts and every word
      drain();
      answer = observed[$];
      if (answer.status[ST_BIT_CORRECTED]) begin
        fail($sformatf("%s: the lookup in the next cycle reported a correction, status %h", label, answer.status));
      end
      check_counts(corrected, uncorrectable, 1, 0, label);
      check_results();
      release_victims();
      check_set(set, label);
      sweep(set, label);
      if ((number + 1) % 20 == 0) begin
        $display("cycle %0d: %0d pairs of lookups in consecutive cycles", cycle, number + 1);
      end
    end
  endtask

  // Writing lookups of one set in consecutive cycles while a word of it is in
  // error. The word is the one that the first rewrites, one that the third
  // rewrites, the first one's victim, or one that none of them writes, found
  // by the first or struck while the third reads the set. Each error is found
  // once, counted once and written back, and every update lands.
  task automatic run_update_stream();
    string     places [5] = '{"rewritten by the first", "rewritten by the third", "the first one's victim",
                              "written by none", "written by none, struck as the third reads the set"};
    int        set;
    int        placement;
    int        length;
    int        error_way;
    int        extra_way;
    int        start;
    int        way;
    int        kind;
    int        rise;
    int        previous_slot;
    bit        strike_now;
    bit [2:0]  op;
    int        cluster;
    bit [29:0] tag;
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    string     label;
    for (int number = 0; number < 60; number++) begin
      placement = number % 5;
      length = 4 + (number / 5) % 5;
      fresh_set(set);
      take_snapshot(set);
      error_way = (placement == 2) ? victim_way(set) : (3 * number) % WAYS;
      case (placement)
        0: start = error_way;
        1: start = (error_way + WAYS - 3) % WAYS;
        default: start = (error_way + 1) % WAYS;
      endcase
      label = $sformatf("%0d updates of set %0d, single error in way %0d %s", length, set, error_way,
                        places[placement]);

      // Strike before the first update
      if (placement != 4) begin
        strike(error_way, set, error_mask(1, error_way, number));
        expect_error(error_way, set, 1);
      end
      extra_way = (error_way + 8) % WAYS;
      if (number % 2 == 1) begin
        strike(extra_way, set, error_mask(1, extra_way, number + 1));
        expect_error(extra_way, set, 1);
        label = {label, $sformatf(" and in way %0d", extra_way)};
      end
      rise = (placement == 4 && number % 2 == 1) ? 2 : 1;

      // Send the updates in consecutive cycles. Where the word is struck as
      // the third reads the set, none up to the third allocates, so that no
      // write to the struck word waits.
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      strike_now = 1'b0;
      previous_slot = 0;
      for (int i = 0; i < length; i++) begin
        way = (start + 3 * (i / 2)) % WAYS;
        kind = (number + i) % 4;
        if (placement == 2 && i == 0) begin
          kind = 3;
        end else if (kind == 3 && ((placement == 0 && i == 0) || (placement == 1 && i == 2) || (placement == 4 && i <= 2))) begin
          kind = 0;
        end
        writing_request(set, way, kind, op, cluster, tag);
        if (placement == 4 && i == 2) begin
          expect_error(error_way, set, 1);
        end
        predict(op, cluster, set, tag, $sformatf("%s, update %0d", label, i));
        if (placement == 2 && i == 0 && model.last_lookup_way() != error_way) begin
          fail($sformatf("%s: bench error, the model allocated way %0d", label, model.last_lookup_way()));
        end
        next_cycle();
        if (strike_now) begin
          strike(error_way, set, error_mask(1, error_way, number));
          strike_now = 1'b0;
        end
        while (owed > 0) begin
          owed--;
          next_cycle();
        end
        drive(op, 4'(cluster), 8'(set), tag);
        if (i > 0 && sent_slot != previous_slot + 1) begin
          fail($sformatf("%s: bench error, update %0d left %0d cycles after the one before", label, i,
                         sent_slot - previous_slot));
        end
        previous_slot = sent_slot;
        strike_now = placement == 4 && i == 2;
      end

      // Check the answers, the counts and every word
      drain();
      check_counts(corrected, uncorrectable, rise, 0, label);
      check_results();
      release_victims();
      check_set(set, label);
      sweep(set, label);
      if ((number + 1) % 10 == 0) begin
        $display("cycle %0d: %0d streams of updates over a word in error", cycle, number + 1);
      end
    end
  endtask

  // Lookups of twelve sets in consecutive cycles, each meeting corrected words
  // in one way or in every way, while their entries fill the write queue. Each
  // corrected word is written back in its own lookup's entry, or replaced by
  // that lookup's update of the way.
  task automatic run_corrected_stream();
    int                      sets [12];
    logic [63:0]             originals [12][WAYS];
    logic [ENTRY_DATA_W-1:0] entries [12][WAYS];
    int                      way;
    int                      set;
    bit [2:0]                op;
    int                      cluster;
    bit [29:0]               tag;
    bit [15:0]               corrected;
    bit [15:0]               uncorrectable;
    string                   label;
    foreach (sets[i]) begin
      fresh_set(sets[i]);
    end
    $display("cycle %0d: %0d sets filled", cycle, $size(sets));
    for (int number = 0; number < 32; number++) begin
      way = number % WAYS;
      label = $sformatf("single errors in %s of %0d sets", (number < WAYS) ? $sformatf("way %0d", way) : "every way",
                        $size(sets));

      // Strike every set
      foreach (sets[i]) begin
        for (int w = 0; w < WAYS; w++) begin
          originals[i][w] = stored_word(w, sets[i]);
          entries[i][w] = entry_data(sets[i], w);
          if (w == way || number >= WAYS) begin
            strike(w, sets[i], error_mask(1, w, number + i));
            expect_error(w, sets[i], 1);
          end
        end
      end

      // Look up the sets in consecutive cycles
      corrected = cfg_err_corrected;
      uncorrectable = cfg_err_uncorrectable;
      foreach (sets[i]) begin
        set = sets[i];
        case ((number + i) % 3)
          0: begin
            op = BOP_QUERY;
            cluster = i;
            tag = model.entry_tag[set][(way + i) % WAYS];
          end
          1: begin
            writing_request(set, way, 0, op, cluster, tag);
          end
          default: begin
            writing_request(set, (way + 5) % WAYS, 1, op, cluster, tag);
          end
        endcase
        lookup(op, cluster, set, tag, $sformatf("%s, lookup of set %0d", label, set));
      end

      // Check the answers, the counts and every word
      drain();
      check_counts(corrected, uncorrectable, $size(sets), 0, label);
      check_results();
      release_victims();
      foreach (sets[i]) begin
        check_words(sets[i], label);
        for (int w = 0; w < WAYS; w++) begin
          if (entry_data(sets[i], w) == entries[i][w] && stored_word(w, sets[i]) !== originals[i][w]) begin
            fail($sformatf("%s: way %0d of set %0d stores %h after its lookup, not its word %h from before the strike",
                           label, w, sets[i], stored_word(w, sets[i]), originals[i][w]));
          end
        end
      end
      foreach (sets[i]) begin
        sweep(sets[i], label);
      end
      if ((number + 1) % 8 == 0) begin
        $display("cycle %0d: %0d streams over corrected words", cycle, number + 1);
      end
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
      "victim_corrected": run_victim_corrected();
      "corrected_poisoned": run_corrected_poisoned();
      "many_corrected": run_many_corrected();
      "next_cycle": run_next_cycle();
      "update_stream": run_update_stream();
      "corrected_stream": run_corrected_stream();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("summary: %0d lookups, %0d strikes, %0d corrected and %0d poisoned-set answers", lookups, strikes,
             corrected_answers, poisoned_answers);
    $display("summary: counts since the last reset %0d corrected, %0d uncorrectable", cfg_err_corrected, cfg_err_uncorrectable);
    if (test == "triple") begin
      $display("summary: three-bit errors %0d poisoned, %0d miscorrected", detected_uncorrectable, miscorrected);
    end
    if (several_words > 0) begin
      $display("summary: %0d lookups met several erroneous words", several_words);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
