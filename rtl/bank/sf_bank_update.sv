// Response, back-invalidation, training and write entry (B5)

module sf_bank_update
  import sf_pkg::*;
#(
  parameter int SLOTS = WRITE_QUEUE_DEPTH,
  parameter int ROW_W = (SIG_W + 2) * WAYS
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // B4 register
  input  logic                      b4_valid,
  input  logic [2:0]                b4_op,
  input  logic [3:0]                b4_cluster,
  input  logic [SET_W-1:0]          b4_set,
  input  logic [TAG_W-1:0]          b4_tag,
  input  logic [SIG_W-1:0]          b4_sig,
  input  logic                      b4_sampled,
  input  logic                      b4_same_set_prev,
  input  logic                      b4_hit,
  input  logic [WAYS-1:0]           b4_hit_way,
  input  logic                      b4_allocate,
  input  logic [WAYS-1:0]           b4_victim_way,
  input  logic                      b4_victim_live,
  input  logic                      b4_poisoned_set,
  input  logic                      b4_corrected,
  input  logic                      b4_uncorrectable,
  input  logic [WAYS-1:0]           b4_primary,
  input  logic [1:0]                b4_new_state,
  input  logic [CLUSTERS-1:0]       b4_new_presence,
  input  logic [WAYS-1:0]           b4_scrub,
  input  logic                      b4_scrub_loop,
  input  logic [SLOTS:0]            b4_scrub_stage,
  input  logic                      b4_scrub_poison,
  input  logic                      b4_entry_loop,
  input  logic [SLOTS:0]            b4_entry_stage,
  input  logic                      b4_queue_moved,
  input  logic [WAYS-1:0]           b4_poison,
  input  logic [ROW_W-1:0]          b4_row,

  // Hit or victim entry from the row, and the queue stages
  input  logic [ENTRY_DATA_W-1:0]   row_entry,
  input  logic [SLOTS+1:0][ENTRY_W-1:0] stage_entry,
  input  logic [ENTRY_W-1:0]        poison_word,
  output logic [TAG_W-1:0]          evicted_tag,
  output logic [CLUSTERS-1:0]       evicted_presence,

  // Pending victims and the newest queued sampler row
  input  logic [CLUSTERS-1:0]       victim_presence,
  input  logic                      last_enqueue_sampler,
  input  logic [ROW_W-1:0]              newest_row,

  // Error injection
  input  logic                      inject_valid,
  input  logic [WAY_W-1:0]          inject_way,
  input  logic                      inject_double,
  output logic [WAY_W-1:0]          armed_way,
  output logic                      armed_double,
  output logic [WAYS-1:0]           armed_single_ways,
  output logic [WAYS-1:0]           armed_double_ways,

  // Write queue entry
  output logic                      enqueue,
  output logic [WAYS-1:0]           entry_primary,
  output logic [ENTRY_W-1:0]        entry_primary_word,
  output logic [ENTRY_W-1:0]        central_scrub_word,
  output logic                      entry_sampler,
  output logic [ROW_W-1:0]              entry_row,
  output logic                      entry_inject,

  // Victim buffer entry
  output logic                      victim_push,

  // Outputs at the bank pins
  output logic                      rsp_valid,
  output logic                      rsp_hit,
  output logic [CLUSTERS-1:0]       rsp_presence,
  output logic [CLUSTERS-1:0]       rsp_snoop,
  output logic [STATUS_W-1:0]       rsp_status,
  output logic                      bi_valid,
  output logic [SET_W-1:0]          bi_set,
  output logic [TAG_W-1:0]          bi_tag,
  output logic [CLUSTERS-1:0]       bi_presence,
  output logic [1:0]                bi_reason,
  output logic                      trn_valid,
  output logic [SIG_W-1:0]          trn_sig,
  output logic                      trn_up,
  output logic                      req_write_due,
  output logic [15:0]               err_corrected,
  output logic [15:0]               err_uncorrectable
);

  localparam int FIELD_W = SIG_W + 2;

  logic [SLOTS+1:0]        entry_position;
  logic [SLOTS+1:0]        scrub_position;
  logic [ENTRY_DATA_W-1:0] staged_entry;
  logic [ENTRY_W-1:0]      staged_scrub;
  logic [ENTRY_DATA_W-1:0] entry;
  logic [1:0]              hit_state;
  logic [CLUSTERS-1:0]     hit_presence;

  logic                bi_exclusive;
  logic [CLUSTERS-1:0] cluster_bit;
  logic                read_op;
  logic                poisoned_miss;
  logic [CLUSTERS-1:0] snoop;
  logic [STATUS_W-1:0] status;

  logic [ROW_W-1:0]   base_row;
  logic [WAYS-1:0]    row_way;
  logic               newest;
  logic [FIELD_W-1:0] read_field;
  logic [FIELD_W-1:0] newest_field;
  logic [FIELD_W-1:0] field;
  logic [FIELD_W-1:0] new_field;
  logic               freed;
  logic               sampler_write;
  logic               hit_valid;
  logic               hit_reref;
  logic               train;
  logic               train_up;

  logic [WAYS-1:0]          touched;
  logic [WAYS-1:0]          inject_ways;
  logic [ENTRY_CHECK_W-1:0] primary_check;
  logic [ENTRY_DATA_W-1:0]  primary_data;
  logic [16:0]              corrected_sum;
  logic [16:0]              uncorrectable_sum;

  // Find the hit or victim entry, and the scrubbed entry that the centre
  // holds, where they are: the previous lookup's at stage 0, the history's one stage
  // deeper if the queue moved
  assign entry_position = (b4_queue_moved ? {b4_entry_stage, 1'b0} : {1'b0, b4_entry_stage}) | (SLOTS + 2)'(b4_entry_loop);
  assign scrub_position = (b4_queue_moved ? {b4_scrub_stage, 1'b0} : {1'b0, b4_scrub_stage}) | (SLOTS + 2)'(b4_scrub_loop);

  // Take the entries from a queue stage or from the row
  always_comb begin
    staged_entry = '0;
    staged_scrub = '0;
    for (int stage = 0; stage < SLOTS + 2; stage++) begin
      staged_entry = staged_entry | (entry_position[stage] ? stage_entry[stage][ENTRY_DATA_W-1:0] : '0);
      staged_scrub = staged_scrub | (scrub_position[stage] ? stage_entry[stage] : '0);
    end
    entry = (|entry_position) ? staged_entry : row_entry;
    hit_state = entry[47:46];
    hit_presence = entry[15:0];
    evicted_tag = entry[45:16];
    evicted_presence = entry[15:0];
  end

  // Pass the centre's scrubbed word to the ways with its check bits, which the
  // queue stages hold already
  assign central_scrub_word = b4_scrub_poison ? poison_word : staged_scrub;

  assign cluster_bit = CLUSTERS'(1) << b4_cluster;
  assign read_op = (b4_op == BOP_READ_SHARED) || (b4_op == BOP_READ_UNIQUE);
  assign poisoned_miss = b4_poisoned_set && !b4_hit;

  // Work out the snoop targets
  always_comb begin
    case (b4_op)
      BOP_READ_SHARED: begin
        if (b4_hit) begin
          snoop = ((hit_state == STATE_EXCLUSIVE) ? (hit_presence & ~cluster_bit) : '0) | (victim_presence & ~cluster_bit);
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : (victim_presence & ~cluster_bit);
        end
      end
      BOP_READ_UNIQUE: begin
        if (b4_hit) begin
          snoop = (hit_presence | victim_presence) & ~cluster_bit;
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : (victim_presence & ~cluster_bit);
        end
      end
      BOP_QUERY: begin
        if (b4_hit) begin
          snoop = ((hit_state == STATE_EXCLUSIVE) ? hit_presence : '0) | victim_presence;
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : victim_presence;
        end
      end
      BOP_INVALIDATE: begin
        if (b4_hit) begin
          snoop = hit_presence | victim_presence;
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : victim_presence;
        end
      end
      default: begin
        snoop = '0;
      end
    endcase
    status = '0;
    status[ST_BIT_CORRECTED] = b4_corrected;
    status[ST_BIT_POISONED] = poisoned_miss;
  end

  // Take the previous lookup's row when it wrote this set. The field of the
  // hit or victim way is selected from both rows first, since the choice
  // between them comes late.
  assign newest = b4_same_set_prev && last_enqueue_sampler;
  assign base_row = newest ? newest_row : b4_row;
  assign row_way = b4_hit ? b4_hit_way : b4_victim_way;

  always_comb begin
    read_field = '0;
    newest_field = '0;
    for (int way = 0; way < WAYS; way++) begin
      read_field = read_field | (row_way[way] ? b4_row[FIELD_W*way +: FIELD_W] : '0);
      newest_field = newest_field | (row_way[way] ? newest_row[FIELD_W*way +: FIELD_W] : '0);
    end
    field = newest ? newest_field : read_field;
  end

  // Train on the sampled set and update its entry
  always_comb begin
    train = 1'b0;
    train_up = 1'b0;
    new_field = field;
    if (b4_sampled) begin
      if (b4_hit && read_op) begin
        if (field[13] && !field[12]) begin
          train = 1'b1;
          train_up = 1'b1;
          new_field[12] = 1'b1;
        end
      end else if (b4_allocate) begin
        train = field[13] && !field[12];
        new_field = {1'b1, 1'b0, b4_sig};
      end else if (freed) begin
        new_field[13] = 1'b0;
      end
    end
  end

  // Decide the sampler write from the hit way's valid and re-referenced bits
  // alone, since it sets the queue's count late in the cycle. An allocation
  // always writes, a training hit sets the re-referenced bit, and a freed
  // entry clears a valid one.
  assign freed = b4_hit && (|b4_primary) && (b4_new_state == STATE_INVALID);

  always_comb begin
    hit_valid = 1'b0;
    hit_reref = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (newest) begin
        hit_valid = hit_valid | (b4_hit_way[way] && newest_row[FIELD_W*way + 13]);
        hit_reref = hit_reref | (b4_hit_way[way] && newest_row[FIELD_W*way + 12]);
      end else begin
        hit_valid = hit_valid | (b4_hit_way[way] && b4_row[FIELD_W*way + 13]);
        hit_reref = hit_reref | (b4_hit_way[way] && b4_row[FIELD_W*way + 12]);
      end
    end
    sampler_write = b4_sampled && ((b4_hit && read_op && hit_valid && !hit_reref) || b4_allocate || (freed && hit_valid));
  end

  always_comb begin
    entry_row = base_row;
    for (int way = 0; way < WAYS; way++) begin
      if (row_way[way]) begin
        entry_row[FIELD_W*way +: FIELD_W] = new_field;
      end
    end
  end

  // Encode the tag writes
  assign primary_data = {b4_new_state, b4_tag, b4_new_presence};

  sf_bank_ecc_encode u_primary_encode (
    .data (primary_data),
    .check(primary_check)
  );

  assign entry_primary = b4_primary;
  assign entry_primary_word = {primary_check, primary_data};
  assign entry_sampler = sampler_write;
  assign enqueue = b4_valid && ((|b4_primary) || (|b4_scrub) || (|b4_poison) || sampler_write);

  // Consume an armed injection on the next tag write to its way. The way is
  // also held decoded, since the loop in B4 reads it for every way.
  always_comb begin
    inject_ways = '0;
    inject_ways[inject_way] = 1'b1;
  end

  assign touched = b4_primary | b4_scrub | b4_poison;
  assign entry_inject = b4_valid && (|((armed_single_ways | armed_double_ways) & touched));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_way <= '0;
      armed_double <= 1'b0;
      armed_single_ways <= '0;
      armed_double_ways <= '0;
    end else if (inject_valid) begin
      armed_way <= inject_way;
      armed_double <= inject_double;
      armed_single_ways <= inject_double ? '0 : inject_ways;
      armed_double_ways <= inject_double ? inject_ways : '0;
    end else if (entry_inject) begin
      armed_single_ways <= '0;
      armed_double_ways <= '0;
    end
  end

  // Keep a victim that some cluster may still hold
  assign victim_push = b4_valid && b4_victim_live && (|evicted_presence);

  // Register the outputs. Only the two eviction reasons exist, so the upper reason bit is tied.
  assign bi_reason = bi_exclusive ? BI_EVICT_EXCLUSIVE : BI_EVICT_SHARED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      bi_valid <= 1'b0;
      trn_valid <= 1'b0;
      req_write_due <= 1'b0;
    end else begin
      rsp_valid <= b4_valid;
      bi_valid <= victim_push;
      trn_valid <= b4_valid && train;
      req_write_due <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit <= b4_hit;
    rsp_presence <= poisoned_miss ? {CLUSTERS{1'b1}} : ((b4_hit ? hit_presence : '0) | victim_presence);
    rsp_snoop <= snoop;
    rsp_status <= status;
    bi_set <= b4_set;
    bi_tag <= evicted_tag;
    bi_presence <= evicted_presence;
    bi_exclusive <= entry[47:46] == STATE_EXCLUSIVE;
    trn_sig <= field[SIG_W-1:0];
    trn_up <= train_up;
  end

  // Add one to each count that this lookup's kind of error meets, however
  // many of the set's ways it corrects or poisons
  assign corrected_sum = {1'b0, err_corrected} + 17'(b4_corrected);
  assign uncorrectable_sum = {1'b0, err_uncorrectable} + 17'(b4_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= '0;
      err_uncorrectable <= '0;
    end else if (b4_valid) begin
      err_corrected <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      err_uncorrectable <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

endmodule
