// Slice testbench state

  // Limits
  localparam int RESET_GRACE = 3;
  localparam int INIT_LIMIT = 600;
  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;
  localparam int CONFIG_DRAIN_LIMIT = 48;
  localparam int PRED_CLEAR_LIMIT = 180;
  localparam int LATENCY_BOUND = 11;

  // Conflict rules for presenting lookups on both ports. Exact runs keep each
  // bank (LOCK_BANK) or each set (LOCK_SET) on one port at a time, so the model
  // can follow the bank's service order. Under LOCK_SET both ports share a bank,
  // and the bench accepts either service order: lookups of different sets give
  // the same answers in any order, back-invalidations are matched within their
  // set, and victims that the bank and the model hold in a different order are
  // allowed for in the presence and snoop compare. The workload keeps only each
  // line on one port, as the mesh stop does.
  localparam int LOCK_LINE = 0;
  localparam int LOCK_SET = 1;
  localparam int LOCK_BANK = 2;

  // Request record, from presentation to response
  typedef struct {
    int unsigned      txn;
    int               port;
    bit [45:0]        addr;
    bit [3:0]         opcode;
    bit [6:0]         core;
    int               kind;
    int               bank;
    longint           lock_key;
    longint           seq;
    longint           accept_cycle;
    longint           first_seen;
    bit               after_lookup;
    bit               processed;
    longint           bank_index;
    bit               evict_held;
    bit               evict_crossed;
    int               insert_override;
    sf_slice_result_t answer;
    bit [15:0]        ambiguous;
  } request_t;

  // Request waiting to be presented
  typedef struct {
    bit [45:0] addr;
    bit [3:0]  opcode;
    bit [6:0]  core;
  } item_t;

  // Back-invalidation expected from the model
  typedef struct {
    bit [45:0]   addr;
    bit [15:0]   presence;
    bit [1:0]    reason;
    longint      bank_index;
    int unsigned producer;
  } expected_bi_t;

  // Victim held by a bank until its credit returns
  typedef struct {
    bit [45:0] addr;
    bit [15:0] presence;
    longint    cycle;
  } victim_t;

  // Credit owed by the mesh stop
  typedef struct {
    int        bank;
    bit [45:0] addr;
    bit [15:0] presence;
    longint    due;
  } credit_t;

  // Processed lookup still waiting for its response
  typedef struct {
    longint      bank_index;
    bit [7:0]    set;
    int unsigned txn;
  } unanswered_t;

  // Run settings
  string  test_name;
  int     seed;
  bit     exact;
  int     lock_mode;
  longint max_cycles;
  bit     drain_check;
  bit     verbose;

  // Run status
  longint cycle;
  int     error_count;
  event   tick_done;

  // Reference model
  sf_slice_model model;

  // Requests
  request_t    pending [int unsigned];
  int unsigned next_txn;
  longint      next_seq;
  bit          lookup_seen;
  int          lock_count [longint];
  int unsigned line_order [longint][$];
  int unsigned bank_queue [BANKS][2][$];
  int unsigned barrier_queue [$];
  longint      bank_count [BANKS];
  unanswered_t unanswered [BANKS][$];
  expected_bi_t expected_bi [BANKS][$];

  // Victims in bank order and in model order, and recent releases
  victim_t bank_victims [BANKS][$];
  victim_t model_victims [BANKS][$];
  victim_t release_log [BANKS][$];

  // Request ports
  item_t       script_queue [2][$];
  bit          offer_valid [2];
  int unsigned offer_txn [2];
  bit          port_block [2];

  // Response ports
  int  rsp_ready_pct [2];
  bit  rsp_holding [2];
  bit [22:0] rsp_held_txn [2];
  bit  rsp_held_hit [2];
  bit [15:0] rsp_held_presence [2];
  bit [15:0] rsp_held_snoop [2];
  bit [7:0]  rsp_held_status [2];

  // Mesh stop
  credit_t credit_queue [$];
  int      credit_delay_min;
  int      credit_delay_max;
  bit      credit_hold;
  int      bi_credits;
  bit      credit_driven;

  // Reset tracking
  bit     in_reset;
  int     reset_edges;
  bit     init_wait;
  longint init_start;
  longint first_ready_cycle;
  bit     port_open [2];
  longint port_open_cycle [2];
  bit     first_access_check;
  int     first_access_count;
  int     reset_count;
  int     reset_offer_count;
  int     first_cycle_taken;

  // Statistics
  longint accepted_count;
  longint response_count;
  longint bi_count;
  longint allocation_count;
  longint exact_count;
  longint port_responses [2];
  longint port_accepted [2];
  longint matched_bi_count;
  longint last_progress;
  longint last_response_cycle;
  int     accepted_this_cycle;
  int     latency_max [BANKS];
  int     latency_samples [BANKS];
  int     config_latency_max;
  bit [45:0] last_bi_addr;
  bit     stream_record;
  int     stream_latency [$];

  // Predictor counters as the lookups of a burst read them
  bit       predict_from_snapshot;
  bit [2:0] counter_snapshot [4096];
  int       insert_count [4];
  longint   burst_start;

  // Last response taken on each port, for directed checks
  typedef struct {
    bit        hit;
    bit [15:0] presence;
    bit [15:0] snoop;
    bit [7:0]  status;
  } observed_t;
  observed_t last_response [2];

  // Start every counter and flag from a known value, since a netlist run may
  // fill uninitialized variables with random values
  function automatic void clear_bench();
    cycle = 0;
    error_count = 0;
    next_txn = 0;
    next_seq = 0;
    lookup_seen = 1'b0;
    in_reset = 1'b0;
    reset_edges = 0;
    init_wait = 1'b0;
    init_start = 0;
    first_ready_cycle = 0;
    first_access_check = 1'b0;
    first_access_count = 0;
    reset_count = 0;
    reset_offer_count = 0;
    first_cycle_taken = 0;
    accepted_count = 0;
    response_count = 0;
    bi_count = 0;
    allocation_count = 0;
    exact_count = 0;
    matched_bi_count = 0;
    last_progress = 0;
    last_response_cycle = 0;
    accepted_this_cycle = 0;
    config_latency_max = 0;
    last_bi_addr = '0;
    stream_record = 1'b0;
    stream_latency.delete();
    bi_credits = BI_CREDITS;
    credit_driven = 1'b0;
    credit_hold = 1'b0;
    credit_delay_min = 4;
    credit_delay_max = 4;
    exact = 1'b1;
    lock_mode = LOCK_BANK;
    max_cycles = 20000;
    drain_check = 1'b0;
    predict_from_snapshot = 1'b0;
    burst_start = 0;
    for (int v = 0; v < 4; v++) begin
      insert_count[v] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      offer_valid[p] = 1'b0;
      offer_txn[p] = 0;
      port_block[p] = 1'b0;
      rsp_ready_pct[p] = 100;
      rsp_holding[p] = 1'b0;
      port_open[p] = 1'b0;
      port_open_cycle[p] = 0;
      last_response[p] = '{default: 0};
      port_responses[p] = 0;
      port_accepted[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_count[b] = 0;
      latency_max[b] = 0;
      latency_samples[b] = 0;
    end
  endfunction

  // Report a failure and stop after too many
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: [%s] cycle %0d: %s", test_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: [%s] too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  // Bench random numbers, independent of the simulator's generator
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Address helpers
  function automatic int bank_of(bit [45:0] addr);
    return sf_slice_model::bank_of(addr);
  endfunction

  function automatic bit [7:0] set_of(bit [45:0] addr);
    return addr[7:0];
  endfunction

  function automatic bit [45:0] make_line(int bank, int set, bit [29:0] tag);
    return sf_slice_model::line_address(bank, 8'(set), tag);
  endfunction

  function automatic bit [45:0] random_line();
    bit [45:0] addr;
    addr = '0;
    addr[31:0] = random32();
    addr[39:32] = 8'(random32());
    return addr;
  endfunction

  function automatic string op_name(bit [3:0] opcode);
    case (opcode)
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_UNIQUE: return "READ_UNIQUE";
      OP_EVICT: return "EVICT";
      OP_QUERY: return "QUERY";
      OP_INVALIDATE: return "INVALIDATE";
      OP_CONFIG: return "CONFIG";
      default: return $sformatf("OPCODE_%0d", opcode);
    endcase
  endfunction

  function automatic string describe(request_t r);
    return $sformatf("txn %0d port %0d %s addr %h core %0d accepted %0d", r.txn, r.port, op_name(r.opcode),
                     r.addr, r.core, r.accept_cycle);
  endfunction

  function automatic longint conflict_key(bit [45:0] addr);
    case (lock_mode)
      LOCK_SET: return (longint'(1) << 60) | longint'(bank_of(addr) * 256 + int'(set_of(addr)));
      LOCK_BANK: return (longint'(2) << 60) | longint'(bank_of(addr));
      default: return longint'(addr);
    endcase
  endfunction

  function automatic int lock_of(longint key, int port);
    longint index;
    index = key * 2 + longint'(port);
    if (!lock_count.exists(index)) begin
      return 0;
    end
    return lock_count[index];
  endfunction

  function automatic void lock_add(longint key, int port, int step);
    longint index;
    index = key * 2 + longint'(port);
    if (!lock_count.exists(index)) begin
      lock_count[index] = 0;
    end
    lock_count[index] += step;
    if (lock_count[index] == 0) begin
      lock_count.delete(index);
    end
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    foreach (pending[txn]) begin
      if (pending[txn].accept_cycle >= 0) begin
        count++;
      end
    end
    return count;
  endfunction
