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

  logic [WAYS-1:0][1:0]          state;
  logic [WAYS-1:0][TAG_W-1:0]    tag;
  logic [WAYS-1:0][CLUSTERS-1:0] presence;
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
  logic                          primary_write;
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

  // Merge the previous lookup's update, then the history, over the read data.
  // The previous update is still in the B4 register, so it is taken from there.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (same_set_prev && b4_primary[way]) begin
        state[way] = b4_new_state;
        tag[way] = b4_tag;
        presence[way] = b4_new_presence;
        match[way] = same_tag_prev;
      end else if (same_set_prev && b4_poison[way]) begin
        state[way] = STATE_POISONED;
        tag[way] = '0;
        presence[way] = '0;
        match[way] = 1'b0;
      end else if (forward_valid[way]) begin
        state[way] = forward_state[way];
        tag[way] = forward_tag[way];
        presence[way] = forward_presence[way];
        match[way] = forward_match[way];
      end else begin
        state[way] = way_state[way];
        tag[way] = way_tag[way];
        presence[way] = way_presence[way];
        match[way] = way_match[way];
      end
      if (same_set_prev && (b4_primary[way] || b4_poison[way] || b4_scrub[way])) begin
        single[way] = armed_ways[way] && !armed_double;
        double[way] = armed_ways[way] && armed_double;
      end else if (forward_valid[way]) begin
        single[way] = forward_single[way];
        double[way] = forward_double[way];
      end else begin
        single[way] = way_single[way];
        double[way] = way_double[way];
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

  // Select the hit entry
  always_comb begin
    hit_state = '0;
    hit_presence = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_state = hit_state | (hit_way[way] ? state[way] : 2'b00);
      hit_presence = hit_presence | (hit_way[way] ? presence[way] : '0);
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
    read_op = (request_op == BOP_READ_SHARED) || (request_op == BOP_READ_UNIQUE);
    allocate = read_op && !hit && (|candidate);
    cluster_bit = CLUSTERS'(1) << request_cluster;
    new_presence = hit_presence;
    new_state = hit_state;
    primary_write = 1'b0;
    if (hit) begin
      case (request_op)
        BOP_READ_SHARED: begin
          new_presence = hit_presence | cluster_bit;
          new_state = ((hit_presence | cluster_bit) == cluster_bit) ? STATE_EXCLUSIVE : STATE_SHARED;
          primary_write = ((hit_presence | cluster_bit) != hit_presence) || (new_state != hit_state);
        end
        BOP_READ_UNIQUE: begin
          new_presence = cluster_bit;
          new_state = STATE_EXCLUSIVE;
          primary_write = (hit_presence != cluster_bit) || (hit_state != STATE_EXCLUSIVE);
        end
        BOP_EVICT: begin
          new_presence = hit_presence & ~cluster_bit;
          new_state = ((hit_presence & ~cluster_bit) == '0) ? STATE_INVALID : hit_state;
          primary_write = |(hit_presence & cluster_bit);
        end
        BOP_INVALIDATE: begin
          new_presence = '0;
          new_state = STATE_INVALID;
          primary_write = 1'b1;
        end
        default: begin
          primary_write = 1'b0;
        end
      endcase
    end else begin
      new_presence = poisoned_set ? {CLUSTERS{1'b1}} : cluster_bit;
      new_state = STATE_EXCLUSIVE;
      primary_write = allocate;
    end
    if (hit) begin
      primary = primary_write ? hit_way : '0;
    end else begin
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

  // Select the victim entry
  always_comb begin
    victim_state = '0;
    victim_tag = '0;
    victim_presence = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_state = victim_state | (victim[way] ? state[way] : 2'b00);
      victim_tag = victim_tag | (victim[way] ? tag[way] : '0);
      victim_presence = victim_presence | (victim[way] ? presence[way] : '0);
    end
  end

  // Pick one corrected way to write back
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      single_ways[way] = way_enable[way] && single[way] && !double[way];
    end
  end

  sf_bank_first_one #(.WIDTH(WAYS)) u_first_scrub (.request(single_ways), .first(scrub));

  always_comb begin
    scrub_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      scrub_data = scrub_data | (scrub[way] ? {state[way], tag[way], presence[way]} : '0);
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
