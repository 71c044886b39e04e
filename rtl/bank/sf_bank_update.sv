// Response, back-invalidation, training and write entry (B5)

module sf_bank_update
  import sf_pkg::*;
#(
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
  input  logic [1:0]                b4_hit_state,
  input  logic [CLUSTERS-1:0]       b4_hit_presence,
  input  logic                      b4_allocate,
  input  logic [WAYS-1:0]           b4_victim_way,
  input  logic                      b4_victim_live,
  input  logic [1:0]                b4_victim_state,
  input  logic [TAG_W-1:0]          b4_victim_tag,
  input  logic [CLUSTERS-1:0]       b4_victim_presence,
  input  logic                      b4_poisoned_set,
  input  logic                      b4_corrected,
  input  logic [WAYS-1:0]           b4_single,
  input  logic [WAYS-1:0]           b4_primary,
  input  logic [1:0]                b4_new_state,
  input  logic [CLUSTERS-1:0]       b4_new_presence,
  input  logic [WAYS-1:0]           b4_scrub,
  input  logic [ENTRY_DATA_W-1:0]   b4_scrub_data,
  input  logic [WAYS-1:0]           b4_poison,
  input  logic [ROW_W-1:0]              b4_row,

  // Pending victims and the newest queued sampler row
  input  logic [CLUSTERS-1:0]       victim_presence,
  input  logic                      last_enqueue_sampler,
  input  logic [ROW_W-1:0]              newest_row,

  // Error injection
  input  logic                      inject_valid,
  input  logic [WAY_W-1:0]          inject_way,
  input  logic                      inject_double,
  output logic                      armed,
  output logic [WAY_W-1:0]          armed_way,
  output logic                      armed_double,

  // Write queue entry
  output logic                      enqueue,
  output logic [WAYS-1:0]           entry_primary,
  output logic [ENTRY_W-1:0]        entry_primary_word,
  output logic [WAYS-1:0]           entry_scrub,
  output logic [ENTRY_W-1:0]        entry_scrub_word,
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

  logic                 bi_exclusive;
  logic [CLUSTERS-1:0]  cluster_bit;
  logic                 read_op;
  logic                 poisoned_miss;
  logic [CLUSTERS-1:0]  snoop;
  logic [STATUS_W-1:0]  status;

  logic [ROW_W-1:0]         base_row;
  logic [WAYS-1:0]      row_way;
  logic [FIELD_W-1:0]   field;
  logic [FIELD_W-1:0]   new_field;
  logic                 freed;
  logic                 sampler_write;
  logic                 train;
  logic                 train_up;

  logic [WAYS-1:0]      touched;
  logic [WAYS-1:0]      armed_ways;
  logic [ENTRY_CHECK_W-1:0] primary_check;
  logic [ENTRY_CHECK_W-1:0] scrub_check;
  logic [ENTRY_DATA_W-1:0]  primary_data;
  logic [16:0]              corrected_ways;
  logic [16:0]              uncorrectable_ways;
  logic [16:0]              corrected_sum;
  logic [16:0]              uncorrectable_sum;

  assign cluster_bit = CLUSTERS'(1) << b4_cluster;
  assign read_op = (b4_op == BOP_READ_SHARED) || (b4_op == BOP_READ_UNIQUE);
  assign poisoned_miss = b4_poisoned_set && !b4_hit;

  // Work out the snoop targets
  always_comb begin
    case (b4_op)
      BOP_READ_SHARED: begin
        if (b4_hit) begin
          snoop = ((b4_hit_state == STATE_EXCLUSIVE) ? (b4_hit_presence & ~cluster_bit) : '0) | (victim_presence & ~cluster_bit);
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : (victim_presence & ~cluster_bit);
        end
      end
      BOP_READ_UNIQUE: begin
        if (b4_hit) begin
          snoop = (b4_hit_presence | victim_presence) & ~cluster_bit;
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : (victim_presence & ~cluster_bit);
        end
      end
      BOP_QUERY: begin
        if (b4_hit) begin
          snoop = ((b4_hit_state == STATE_EXCLUSIVE) ? b4_hit_presence : '0) | victim_presence;
        end else begin
          snoop = poisoned_miss ? {CLUSTERS{1'b1}} : victim_presence;
        end
      end
      BOP_INVALIDATE: begin
        if (b4_hit) begin
          snoop = b4_hit_presence | victim_presence;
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

  // Take the previous lookup's row when it wrote this set
  assign base_row = (b4_same_set_prev && last_enqueue_sampler) ? newest_row : b4_row;
  assign row_way = b4_hit ? b4_hit_way : b4_victim_way;

  always_comb begin
    field = '0;
    for (int way = 0; way < WAYS; way++) begin
      field = field | (row_way[way] ? base_row[FIELD_W*way +: FIELD_W] : '0);
    end
  end

  // Train on the sampled set and update its entry
  always_comb begin
    freed = b4_hit && (|b4_primary) && (b4_new_state == STATE_INVALID);
    sampler_write = 1'b0;
    train = 1'b0;
    train_up = 1'b0;
    new_field = field;
    if (b4_sampled) begin
      if (b4_hit && read_op) begin
        if (field[13] && !field[12]) begin
          train = 1'b1;
          train_up = 1'b1;
          sampler_write = 1'b1;
          new_field[12] = 1'b1;
        end
      end else if (b4_allocate) begin
        train = field[13] && !field[12];
        sampler_write = 1'b1;
        new_field = {1'b1, 1'b0, b4_sig};
      end else if (freed) begin
        sampler_write = field[13];
        new_field[13] = 1'b0;
      end
    end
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

  sf_bank_ecc_encode u_scrub_encode (
    .data (b4_scrub_data),
    .check(scrub_check)
  );

  assign entry_primary = b4_primary;
  assign entry_primary_word = {primary_check, primary_data};
  assign entry_scrub = b4_scrub & ~b4_primary;
  assign entry_scrub_word = {scrub_check, b4_scrub_data};
  assign entry_sampler = sampler_write;
  assign enqueue = b4_valid && ((|b4_primary) || (|b4_scrub) || (|b4_poison) || sampler_write);

  // Consume an armed injection on the next tag write to its way
  always_comb begin
    armed_ways = '0;
    armed_ways[armed_way] = armed;
  end

  assign touched = b4_primary | b4_scrub | b4_poison;
  assign entry_inject = b4_valid && (|(armed_ways & touched));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_way <= '0;
      armed_double <= 1'b0;
    end else if (inject_valid) begin
      armed <= 1'b1;
      armed_way <= inject_way;
      armed_double <= inject_double;
    end else if (entry_inject) begin
      armed <= 1'b0;
    end
  end

  // Keep a victim that some cluster may still hold
  assign victim_push = b4_valid && b4_victim_live && (|b4_victim_presence);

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
    rsp_presence <= (b4_hit ? b4_hit_presence : '0) | victim_presence;
    rsp_snoop <= snoop;
    rsp_status <= status;
    bi_set <= b4_set;
    bi_tag <= b4_victim_tag;
    bi_presence <= b4_victim_presence;
    bi_exclusive <= b4_victim_state == STATE_EXCLUSIVE;
    trn_sig <= field[SIG_W-1:0];
    trn_up <= train_up;
  end

  // Count the corrected and the uncorrectable ways
  always_comb begin
    corrected_ways = '0;
    uncorrectable_ways = '0;
    for (int way = 0; way < WAYS; way++) begin
      corrected_ways = corrected_ways + 17'(b4_single[way]);
      uncorrectable_ways = uncorrectable_ways + 17'(b4_poison[way]);
    end
    corrected_sum = {1'b0, err_corrected} + corrected_ways;
    uncorrectable_sum = {1'b0, err_uncorrectable} + uncorrectable_ways;
  end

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
