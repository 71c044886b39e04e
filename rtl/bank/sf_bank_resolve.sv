// Hit resolve, aging and victim choice (B4)

module sf_bank_resolve
  import sf_pkg::*;
#(
  parameter int ROW_W = (SIG_W + 2) * WAYS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Lookup in B3
  input  logic                          request_valid,
  input  logic [2:0]                    request_op,
  input  logic [3:0]                    request_cluster,
  input  logic [SET_W-1:0]              request_set,
  input  logic [TAG_W-1:0]              request_tag,
  input  logic [SIG_W-1:0]              request_sig,
  input  logic [1:0]                    request_insert,
  input  logic                          request_sampled,
  input  logic                          same_set_prev,
  input  logic                          same_tag_prev,
  input  logic [WAYS-1:0]               way_enable,

  // Corrected way contents from B3
  input  logic [WAYS-1:0][1:0]          way_state,
  input  logic [WAYS-1:0][TAG_W-1:0]    way_tag,
  input  logic [WAYS-1:0][CLUSTERS-1:0] way_presence,
  input  logic [WAYS-1:0]               way_match,
  input  logic [WAYS-1:0]               way_single,
  input  logic [WAYS-1:0]               way_double,

  // Forwarded contents from the history
  input  logic [WAYS-1:0]               forward_valid,
  input  logic [WAYS-1:0][1:0]          forward_state,
  input  logic [WAYS-1:0][TAG_W-1:0]    forward_tag,
  input  logic [WAYS-1:0][CLUSTERS-1:0] forward_presence,
  input  logic [WAYS-1:0]               forward_match,
  input  logic [WAYS-1:0]               forward_single,
  input  logic [WAYS-1:0]               forward_double,
  input  logic [2*WAYS-1:0]             forward_rrpv,

  // Armed error injection
  input  logic                          armed,
  input  logic [WAY_W-1:0]              armed_way,
  input  logic                          armed_double,

  // Sampler row forwarded from the write queue
  input  logic [ROW_W-1:0]                  row_in,

  // B4 register
  output logic                          b4_valid,
  output logic [2:0]                    b4_op,
  output logic [3:0]                    b4_cluster,
  output logic [SET_W-1:0]              b4_set,
  output logic [TAG_W-1:0]              b4_tag,
  output logic [SIG_W-1:0]              b4_sig,
  output logic                          b4_sampled,
  output logic                          b4_same_set_prev,
  output logic                          b4_hit,
  output logic [WAYS-1:0]               b4_hit_way,
  output logic [1:0]                    b4_hit_state,
  output logic [CLUSTERS-1:0]           b4_hit_presence,
  output logic                          b4_allocate,
  output logic [WAYS-1:0]               b4_victim_way,
  output logic                          b4_victim_live,
  output logic [1:0]                    b4_victim_state,
  output logic [TAG_W-1:0]              b4_victim_tag,
  output logic [CLUSTERS-1:0]           b4_victim_presence,
  output logic                          b4_poisoned_set,
  output logic                          b4_corrected,
  output logic [WAYS-1:0]               b4_single,
  output logic [WAYS-1:0]               b4_primary,
  output logic [1:0]                    b4_new_state,
  output logic [CLUSTERS-1:0]           b4_new_presence,
  output logic [WAYS-1:0]               b4_scrub,
  output logic [ENTRY_DATA_W-1:0]       b4_scrub_data,
  output logic [WAYS-1:0]               b4_poison,
  output logic                          b4_rrpv_write,
  output logic [2*WAYS-1:0]             b4_rrpv,
  output logic [ROW_W-1:0]                  b4_row
);

  logic                          stage_clk;
  logic [WAYS-1:0]               armed_ways;

  logic [WAYS-1:0][1:0]          base_state;
  logic [WAYS-1:0][TAG_W-1:0]    base_tag;
  logic [WAYS-1:0][CLUSTERS-1:0] base_presence;
  logic [WAYS-1:0]               base_match;
  logic [WAYS-1:0]               base_single;
  logic [WAYS-1:0]               base_double;
  logic [WAYS-1:0]               loop_primary;
  logic [WAYS-1:0]               loop_poison;
  logic [WAYS-1:0]               loop_touched;
  logic [WAYS-1:0][1:0]          state;
  logic [WAYS-1:0]               match;
  logic [WAYS-1:0]               single;
  logic [WAYS-1:0]               double;
  logic [2*WAYS-1:0]             rrpv;

  logic [WAYS-1:0]               poisoned_way;
  logic [WAYS-1:0]               live;
  logic [WAYS-1:0]               hit_way;
  logic [WAYS-1:0]               invalid;
  logic [WAYS-1:0]               candidate;
  logic                          hit;
  logic                          poisoned_set;
  logic [1:0]                    hit_state;
  logic [CLUSTERS-1:0]           hit_presence;
  logic [WAYS:0][CLUSTERS-1:0]   updated_presence;
  logic [WAYS:0][1:0]            updated_state;
  logic [WAYS:0]                 updated_write;
  logic                          hit_on_loop;
  logic [CLUSTERS-1:0]           hit_new_presence;
  logic [1:0]                    hit_new_state;
  logic                          hit_write;
  logic [3:0][ENTRY_DATA_W-1:0]  level_entry;
  logic                          scrub_on_loop;

  logic [WAYS-1:0]               at_three;
  logic [WAYS-1:0]               at_two;
  logic [WAYS-1:0]               at_one;
  logic [WAYS-1:0]               at_zero;
  logic [WAYS-1:0]               first_invalid;
  logic [WAYS-1:0]               first_three;
  logic [WAYS-1:0]               first_two;
  logic [WAYS-1:0]               first_one;
  logic [WAYS-1:0]               first_zero;
  logic                          any_invalid;
  logic [1:0]                    highest;
  logic [1:0]                    age;
  logic [WAYS-1:0]               oldest;
  logic [WAYS-1:0]               victim;

  logic                          read_op;
  logic                          allocate;
  logic [CLUSTERS-1:0]           cluster_bit;
  logic [CLUSTERS-1:0]           new_presence;
  logic [1:0]                    new_state;
  logic [WAYS-1:0]               primary;
  logic [2*WAYS-1:0]             new_rrpv;
  logic                          rrpv_write;

  logic [1:0]                    victim_state;
  logic [TAG_W-1:0]              victim_tag;
  logic [CLUSTERS-1:0]           victim_presence;
  logic [WAYS-1:0]               single_ways;
  logic [WAYS-1:0]               scrub;
  logic [ENTRY_DATA_W-1:0]       scrub_data;

  // Decode the armed injection way
  always_comb begin
    armed_ways = '0;
    armed_ways[armed_way] = armed;
  end

  // Merge the history over the read data
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (forward_valid[way]) begin
        base_state[way] = forward_state[way];
        base_tag[way] = forward_tag[way];
        base_presence[way] = forward_presence[way];
        base_match[way] = forward_match[way];
        base_single[way] = forward_single[way];
        base_double[way] = forward_double[way];
      end else begin
        base_state[way] = way_state[way];
        base_tag[way] = way_tag[way];
        base_presence[way] = way_presence[way];
        base_match[way] = way_match[way];
        base_single[way] = way_single[way];
        base_double[way] = way_double[way];
      end
    end
  end

  // Merge the previous lookup's update into the state of each way. Its
  // presence and tag are only selected at the end, to keep their fan-out off
  // the one-cycle loop.
  assign loop_primary = same_set_prev ? b4_primary : '0;
  assign loop_poison = same_set_prev ? b4_poison : '0;
  assign loop_touched = same_set_prev ? (b4_primary | b4_poison | b4_scrub) : '0;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (loop_primary[way]) begin
        state[way] = b4_new_state;
        match[way] = same_tag_prev;
      end else if (loop_poison[way]) begin
        state[way] = STATE_POISONED;
        match[way] = 1'b0;
      end else begin
        state[way] = base_state[way];
        match[way] = base_match[way];
      end
      if (loop_touched[way]) begin
        single[way] = armed_ways[way] && !armed_double;
        double[way] = armed_ways[way] && armed_double;
      end else begin
        single[way] = base_single[way];
        double[way] = base_double[way];
      end
    end
    rrpv = (same_set_prev && b4_rrpv_write) ? b4_rrpv : forward_rrpv;
  end

  // Classify the ways
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      poisoned_way[way] = way_enable[way] && ((state[way] == STATE_POISONED) || double[way]);
      live[way] = way_enable[way] && !double[way] && ((state[way] == STATE_SHARED) || (state[way] == STATE_EXCLUSIVE));
      invalid[way] = way_enable[way] && !double[way] && (state[way] == STATE_INVALID);
    end
  end

  assign hit_way = live & match;
  assign candidate = live | invalid;
  assign hit = |hit_way;
  assign poisoned_set = |poisoned_way;
  assign read_op = (request_op == BOP_READ_SHARED) || (request_op == BOP_READ_UNIQUE);
  assign cluster_bit = CLUSTERS'(1) << request_cluster;

  // Work out the updated entry of every way while the hit is searched
  always_comb begin
    for (int way = 0; way <= WAYS; way++) begin
      logic [CLUSTERS-1:0] old_presence;
      logic [1:0]          old_state;
      logic                has_bit;
      logic                only_bit;
      if (way == WAYS) begin
        old_presence = b4_new_presence;
        old_state = b4_new_state;
      end else begin
        old_presence = base_presence[way];
        old_state = base_state[way];
      end
      has_bit = |(old_presence & cluster_bit);
      only_bit = (old_presence & ~cluster_bit) == '0;
      updated_presence[way] = old_presence;
      updated_state[way] = old_state;
      updated_write[way] = 1'b0;
      case (request_op)
        BOP_READ_SHARED: begin
          updated_presence[way] = old_presence | cluster_bit;
          updated_state[way] = only_bit ? STATE_EXCLUSIVE : STATE_SHARED;
          updated_write[way] = !has_bit || (old_state != (only_bit ? STATE_EXCLUSIVE : STATE_SHARED));
        end
        BOP_READ_UNIQUE: begin
          updated_presence[way] = cluster_bit;
          updated_state[way] = STATE_EXCLUSIVE;
          updated_write[way] = !has_bit || !only_bit || (old_state != STATE_EXCLUSIVE);
        end
        BOP_EVICT: begin
          updated_presence[way] = old_presence & ~cluster_bit;
          updated_state[way] = only_bit ? STATE_INVALID : old_state;
          updated_write[way] = has_bit;
        end
        BOP_INVALIDATE: begin
          updated_presence[way] = '0;
          updated_state[way] = STATE_INVALID;
          updated_write[way] = 1'b1;
        end
        default: begin
          updated_write[way] = 1'b0;
        end
      endcase
    end
  end

  // Select the hit entry and its update, from the B4 register when the hit is on the way it wrote
  assign hit_on_loop = |(hit_way & loop_primary);

  always_comb begin
    hit_state = '0;
    hit_presence = '0;
    hit_new_presence = '0;
    hit_new_state = '0;
    hit_write = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      hit_state = hit_state | (hit_way[way] ? state[way] : 2'b00);
      hit_presence = hit_presence | (hit_way[way] ? base_presence[way] : '0);
      hit_new_presence = hit_new_presence | (hit_way[way] ? updated_presence[way] : '0);
      hit_new_state = hit_new_state | (hit_way[way] ? updated_state[way] : 2'b00);
      hit_write = hit_write | (hit_way[way] && updated_write[way]);
    end
    if (hit_on_loop) begin
      hit_presence = b4_new_presence;
      hit_new_presence = updated_presence[WAYS];
      hit_new_state = updated_state[WAYS];
      hit_write = updated_write[WAYS];
    end
  end

  // Group the candidates by RRPV
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      at_three[way] = candidate[way] && (rrpv[2*way +: 2] == 2'd3);
      at_two[way] = candidate[way] && (rrpv[2*way +: 2] == 2'd2);
      at_one[way] = candidate[way] && (rrpv[2*way +: 2] == 2'd1);
      at_zero[way] = candidate[way] && (rrpv[2*way +: 2] == 2'd0);
    end
  end

  sf_bank_first_one #(.WIDTH(WAYS)) u_first_invalid (.request(invalid), .first(first_invalid));
  sf_bank_first_one #(.WIDTH(WAYS)) u_first_three (.request(at_three), .first(first_three));
  sf_bank_first_one #(.WIDTH(WAYS)) u_first_two (.request(at_two), .first(first_two));
  sf_bank_first_one #(.WIDTH(WAYS)) u_first_one (.request(at_one), .first(first_one));
  sf_bank_first_one #(.WIDTH(WAYS)) u_first_zero (.request(at_zero), .first(first_zero));

  // Choose the victim: the lowest invalid way, else the lowest way at the highest RRPV
  always_comb begin
    any_invalid = |invalid;
    if (|at_three) begin
      highest = 2'd3;
      oldest = first_three;
    end else if (|at_two) begin
      highest = 2'd2;
      oldest = first_two;
    end else if (|at_one) begin
      highest = 2'd1;
      oldest = first_one;
    end else begin
      highest = 2'd0;
      oldest = first_zero;
    end
    age = 2'd3 - highest;
    victim = any_invalid ? first_invalid : oldest;
  end

  // Work out the new entry value
  always_comb begin
    allocate = read_op && !hit && (|candidate);
    if (hit) begin
      new_presence = hit_new_presence;
      new_state = hit_new_state;
      primary = hit_write ? hit_way : '0;
    end else begin
      new_presence = poisoned_set ? {CLUSTERS{1'b1}} : cluster_bit;
      new_state = STATE_EXCLUSIVE;
      primary = allocate ? victim : '0;
    end
  end

  // Age the candidates and insert, or promote the hit way
  always_comb begin
    new_rrpv = rrpv;
    rrpv_write = (hit && read_op) || allocate;
    for (int way = 0; way < WAYS; way++) begin
      if (hit && read_op) begin
        if (hit_way[way]) begin
          new_rrpv[2*way +: 2] = 2'd0;
        end
      end else if (allocate) begin
        if (victim[way]) begin
          new_rrpv[2*way +: 2] = request_insert;
        end else if (!any_invalid && candidate[way]) begin
          new_rrpv[2*way +: 2] = rrpv[2*way +: 2] + age;
        end
      end
    end
  end

  // Select the victim entry, which matters only when no way is invalid. Each
  // RRPV level selects its own entry, so that only a final choice waits for the
  // highest level.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      logic [WAYS-1:0] first;
      case (level)
        3: first = first_three;
        2: first = first_two;
        1: first = first_one;
        default: first = first_zero;
      endcase
      level_entry[level] = '0;
      for (int way = 0; way < WAYS; way++) begin
        level_entry[level] = level_entry[level] | (first[way] ? {state[way], base_tag[way], base_presence[way]} : '0);
      end
      if (|(first & loop_primary)) begin
        level_entry[level] = {b4_new_state, b4_tag, b4_new_presence};
      end
    end
    {victim_state, victim_tag, victim_presence} = level_entry[highest];
  end

  // Pick one corrected way to write back
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      single_ways[way] = way_enable[way] && single[way] && !double[way];
    end
  end

  sf_bank_first_one #(.WIDTH(WAYS)) u_first_scrub (.request(single_ways), .first(scrub));

  assign scrub_on_loop = |(scrub & loop_primary);

  always_comb begin
    scrub_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      scrub_data = scrub_data | (scrub[way] ? {state[way], base_tag[way], base_presence[way]} : '0);
    end
    if (scrub_on_loop) begin
      scrub_data = {b4_new_state, b4_tag, b4_new_presence};
    end
    if (|(scrub & loop_poison)) begin
      scrub_data = {STATE_POISONED, {(ENTRY_DATA_W - 2){1'b0}}};
    end
  end

  // Register B4
  sf_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= request_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    b4_op <= request_op;
    b4_cluster <= request_cluster;
    b4_set <= request_set;
    b4_tag <= request_tag;
    b4_sig <= request_sig;
    b4_sampled <= request_sampled;
    b4_same_set_prev <= same_set_prev;
    b4_hit <= hit;
    b4_hit_way <= hit_way;
    b4_hit_state <= hit_state;
    b4_hit_presence <= hit_presence;
    b4_allocate <= allocate;
    b4_victim_way <= victim;
    b4_victim_live <= allocate && !any_invalid;
    b4_victim_state <= victim_state;
    b4_victim_tag <= victim_tag;
    b4_victim_presence <= victim_presence;
    b4_poisoned_set <= poisoned_set;
    b4_corrected <= |single_ways;
    b4_single <= single_ways;
    b4_primary <= primary;
    b4_new_state <= new_state;
    b4_new_presence <= new_presence;
    b4_scrub <= scrub;
    b4_scrub_data <= scrub_data;
    b4_poison <= way_enable & double;
    b4_rrpv_write <= rrpv_write;
    b4_rrpv <= new_rrpv;
    b4_row <= row_in;
  end

endmodule
