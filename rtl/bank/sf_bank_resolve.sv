// Hit resolve, aging and victim choice (B4)

module sf_bank_resolve
  import sf_pkg::*;
#(
  parameter int SLOTS = WRITE_QUEUE_DEPTH,
  parameter int ROW_W = (SIG_W + 2) * WAYS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Lookup in B3
  input  logic                             request_valid,
  input  logic [2:0]                       request_op,
  input  logic [3:0]                       request_cluster,
  input  logic [SET_W-1:0]                 request_set,
  input  logic [TAG_W-1:0]                 request_tag,
  input  logic [SIG_W-1:0]                 request_sig,
  input  logic [1:0]                       request_insert,
  input  logic                             request_sampled,
  input  logic                             same_set_prev,
  input  logic                             same_set_copy,
  input  logic                             same_tag_prev,
  input  logic [WAYS-1:0]                  way_enable,

  // State, tag compare and error flags read from each way
  input  logic [WAYS-1:0][1:0]             way_state,
  input  logic [WAYS-1:0]                  way_match,
  input  logic [WAYS-1:0]                  way_single,
  input  logic [WAYS-1:0]                  way_double,

  // Update of the hit entry gathered along the row from the ways that the
  // history leaves alone
  input  logic [CLUSTERS+2:0]              row_hit,

  // History view and the queue stages that hold its entries
  input  logic [WAYS-1:0]                  forward_data,
  input  logic [WAYS-1:0]                  forward_poison,
  input  logic [WAYS-1:0][1:0]             forward_state,
  input  logic [WAYS-1:0]                  forward_match,
  input  logic [WAYS-1:0]                  forward_flags,
  input  logic [WAYS-1:0]                  forward_single,
  input  logic [WAYS-1:0]                  forward_double,
  input  logic [WAYS-1:0][SLOTS:0]         forward_stage,
  input  logic [2*WAYS-1:0]                forward_rrpv,
  input  logic [SLOTS:0][ENTRY_W-1:0]      stage_entry,

  // The B4 register's update is queued at this edge
  input  logic                             enqueue,

  // Armed error injection, by way
  input  logic [WAYS-1:0]                  armed_single_ways,
  input  logic [WAYS-1:0]                  armed_double_ways,

  // Sampler row forwarded from the write queue
  input  logic [ROW_W-1:0]                 row_in,

  // B4 register
  output logic                             b4_valid,
  output logic [2:0]                       b4_op,
  output logic [3:0]                       b4_cluster,
  output logic [SET_W-1:0]                 b4_set,
  output logic [TAG_W-1:0]                 b4_tag,
  output logic [SIG_W-1:0]                 b4_sig,
  output logic                             b4_sampled,
  output logic                             b4_same_set_prev,
  output logic                             b4_hit,
  output logic [WAYS-1:0]                  b4_hit_way,
  output logic                             b4_allocate,
  output logic [WAYS-1:0]                  b4_victim_way,
  output logic                             b4_victim_live,
  output logic [WAYS-1:0]                  b4_entry_select,
  output logic                             b4_entry_loop,
  output logic [SLOTS:0]                   b4_entry_stage,
  output logic                             b4_poisoned_set,
  output logic                             b4_corrected,
  output logic                             b4_uncorrectable,
  output logic [WAYS-1:0]                  b4_scrub,
  output logic [WAYS-1:0]                  b4_scrub_central,
  output logic [WAYS-1:0]                  b4_scrub_push,
  output logic                             b4_scrub_loop,
  output logic [SLOTS:0]                   b4_scrub_stage,
  output logic                             b4_scrub_poison,
  output logic                             b4_queue_moved,
  output logic [WAYS-1:0]                  b4_primary,
  output logic [1:0]                       b4_new_state,
  output logic [CLUSTERS-1:0]              b4_new_presence,
  output logic [WAYS-1:0]                  b4_poison,
  output logic                             b4_rrpv_write,
  output logic [2*WAYS-1:0]                b4_rrpv,
  output logic [ROW_W-1:0]                 b4_row
);

  localparam int STAGES = SLOTS + 1;

  // New presence, state and write flag of an entry
  typedef struct packed {
    logic [CLUSTERS-1:0] presence;
    logic [1:0]          state;
    logic                write;
  } update_t;

  logic stage_clk;

  logic [WAYS-1:0]      loop_primary;
  logic [WAYS-1:0]      loop_poison;
  logic [WAYS-1:0]      loop_touched;
  logic [WAYS-1:0]      loop_replaced;
  logic [WAYS-1:0]      central;
  logic [WAYS-1:0]      staged;
  logic [WAYS-1:0]      offered;
  logic [WAYS-1:0][1:0] state;
  logic [WAYS-1:0]      match;
  logic [WAYS-1:0]      single;
  logic [WAYS-1:0]      double;
  logic [2*WAYS-1:0]    rrpv;

  logic [WAYS-1:0]     poisoned_way;
  logic [WAYS-1:0]     live;
  logic [WAYS-1:0]     hit_way;
  logic [WAYS-1:0]     invalid;
  logic [WAYS-1:0]     candidate;
  logic                hit;
  logic                poisoned_set;
  logic [CLUSTERS-1:0] cluster_bit;
  logic                loop_live;
  logic                hit_on_loop;
  logic [WAYS-1:0]     stage_hit;
  logic                hit_on_stage;
  logic [SLOTS:0]      hit_stage;
  update_t                       loop_update;
  update_t                       row_update;
  update_t                       stage_update [STAGES];
  update_t                       staged_update;
  update_t                       hit_update;

  logic [4:0][WAYS-1:0] group;
  logic [4:0][WAYS-1:0] first;
  logic [4:0]           choose;
  logic [1:0]           age;
  logic                 any_invalid;
  logic [WAYS-1:0]      victim;
  logic [WAYS-1:0]      victim_select;
  logic                 victim_loop;
  logic [SLOTS:0]       victim_stage;
  logic [WAYS-1:0]      entry_select;
  logic                 entry_loop;
  logic [SLOTS:0]       entry_stage;

  logic                read_op;
  logic                allocate;
  logic [CLUSTERS-1:0] new_presence;
  logic [1:0]          new_state;
  logic [WAYS-1:0]     primary;
  logic [2*WAYS-1:0]   new_rrpv;
  logic                rrpv_write;
  logic [WAYS-1:0]     single_ways;
  logic [WAYS-1:0]     scrub;
  logic [WAYS-1:0]     central_single;
  logic [WAYS-1:0]     scrub_central;
  logic [SLOTS:0]      scrub_stage;

  // Merge the previous lookup's update and the history over what the ways
  // read. The same-set flag comes in two copies to halve its load.
  assign loop_primary = same_set_prev ? b4_primary : '0;
  assign loop_poison = same_set_prev ? b4_poison : '0;
  assign loop_touched = same_set_copy ? (b4_primary | b4_poison | b4_scrub) : '0;
  assign loop_replaced = loop_primary | loop_poison;
  assign central = loop_replaced | forward_data;
  assign staged = forward_data & ~forward_poison & ~loop_replaced;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (loop_primary[way]) begin
        state[way] = b4_new_state;
        match[way] = same_tag_prev;
      end else if (loop_poison[way]) begin
        state[way] = STATE_POISONED;
        match[way] = 1'b0;
      end else if (forward_data[way]) begin
        state[way] = forward_state[way];
        match[way] = forward_match[way];
      end else begin
        state[way] = way_state[way];
        match[way] = way_match[way];
      end
      if (loop_touched[way]) begin
        single[way] = armed_single_ways[way];
        double[way] = armed_double_ways[way];
      end else if (forward_flags[way]) begin
        single[way] = forward_single[way];
        double[way] = forward_double[way];
      end else begin
        single[way] = way_single[way];
        double[way] = way_double[way];
      end
    end
    rrpv = (same_set_copy && b4_rrpv_write) ? b4_rrpv : forward_rrpv;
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

  // Find a hit on an entry that the centre holds, from registers alone, so
  // that only the choice among the updates below waits for the ways
  assign loop_live = (b4_new_state == STATE_SHARED) || (b4_new_state == STATE_EXCLUSIVE);
  assign hit_on_loop = same_tag_prev && loop_live && (|(loop_primary & way_enable & ~armed_double_ways));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      stage_hit[way] = staged[way] && way_enable[way] && forward_match[way]
        && !(loop_touched[way] ? armed_double_ways[way] : forward_double[way])
        && ((forward_state[way] == STATE_SHARED) || (forward_state[way] == STATE_EXCLUSIVE));
    end
  end

  assign hit_on_stage = |stage_hit;

  // Work out the update of every entry that the hit may take while the hit
  // is searched: the B4 register's and each queue stage's. The ways give
  // the update of their own entries.
  sf_bank_entry_update u_loop_update (
    .op          (request_op),
    .cluster     (request_cluster),
    .old_presence(b4_new_presence),
    .old_state   (b4_new_state),
    .new_presence(loop_update.presence),
    .new_state   (loop_update.state),
    .write       (loop_update.write)
  );

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_update
    sf_bank_entry_update u_update (
      .op          (request_op),
      .cluster     (request_cluster),
      .old_presence(stage_entry[stage][15:0]),
      .old_state   (stage_entry[stage][47:46]),
      .new_presence(stage_update[stage].presence),
      .new_state   (stage_update[stage].state),
      .write       (stage_update[stage].write)
    );
  end

  assign row_update = update_t'(row_hit);

  // Select the hit's update
  always_comb begin
    hit_stage = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_stage = hit_stage | (stage_hit[way] ? forward_stage[way] : '0);
    end
    staged_update = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      staged_update = staged_update | (hit_stage[stage] ? stage_update[stage] : '0);
    end
    if (hit_on_loop) begin
      hit_update = loop_update;
    end else if (hit_on_stage) begin
      hit_update = staged_update;
    end else begin
      hit_update = row_update;
    end
  end

  // Group the candidates: invalid ways, then by RRPV from 3 down
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      group[0][way] = invalid[way];
      group[1][way] = candidate[way] && (rrpv[2*way +: 2] == 2'd3);
      group[2][way] = candidate[way] && (rrpv[2*way +: 2] == 2'd2);
      group[3][way] = candidate[way] && (rrpv[2*way +: 2] == 2'd1);
      group[4][way] = candidate[way] && (rrpv[2*way +: 2] == 2'd0);
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_first
    sf_bank_first_one #(.WIDTH(WAYS)) u_first (.request(group[index]), .first(first[index]));
  end

  // Choose the victim: the lowest invalid way, else the lowest way at the
  // highest RRPV. Everything that follows the victim is selected per group,
  // so that only the final choice waits for the groups to be known.
  always_comb begin
    any_invalid = |group[0];
    choose[0] = any_invalid;
    choose[1] = !any_invalid && (|group[1]);
    choose[2] = !any_invalid && !(|group[1]) && (|group[2]);
    choose[3] = !any_invalid && !(|group[1]) && !(|group[2]) && (|group[3]);
    choose[4] = !any_invalid && !(|group[1]) && !(|group[2]) && !(|group[3]);
    age = (|group[1]) ? 2'd0 : (|group[2]) ? 2'd1 : (|group[3]) ? 2'd2 : 2'd3;
    victim = '0;
    victim_select = '0;
    victim_loop = 1'b0;
    victim_stage = '0;
    for (int index = 0; index < 5; index++) begin
      logic [SLOTS:0] stage;
      stage = '0;
      for (int way = 0; way < WAYS; way++) begin
        stage = stage | ((first[index][way] && staged[way]) ? forward_stage[way] : '0);
      end
      victim = victim | (choose[index] ? first[index] : '0);
      victim_select = victim_select | (choose[index] ? (first[index] & ~central) : '0);
      victim_loop = victim_loop | (choose[index] && (|(first[index] & loop_primary)));
      victim_stage = victim_stage | (choose[index] ? stage : '0);
    end
  end

  // Find the entry that B5 needs, the hit's or else the victim's: in the
  // B4 register, in a queue stage, or in the way's own register
  always_comb begin
    if (hit) begin
      entry_select = hit_way & ~central;
      entry_loop = hit_on_loop;
      entry_stage = hit_stage;
    end else begin
      entry_select = victim_select;
      entry_loop = victim_loop;
      entry_stage = victim_stage;
    end
  end

  // Work out the new entry value
  always_comb begin
    allocate = read_op && !hit && (|candidate);
    if (hit) begin
      new_presence = hit_update.presence;
      new_state = hit_update.state;
      primary = hit_update.write ? hit_way : '0;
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

  // Write back every corrected way. A way whose newest entry is still in
  // the centre holds a single error only from an armed injection, and at
  // most one such way can be met, since the next injection is armed only
  // once the bank is idle. Its word is taken from the B4 register or the
  // queue stage that holds it.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      single_ways[way] = way_enable[way] && single[way] && !double[way];
    end
  end

  assign central_single = single_ways & central;

  sf_bank_first_one #(.WIDTH(WAYS)) u_first_scrub (.request(central_single), .first(scrub_central));

  assign scrub = (single_ways & ~central) | scrub_central;

  always_comb begin
    scrub_stage = '0;
    for (int way = 0; way < WAYS; way++) begin
      scrub_stage = scrub_stage | ((scrub_central[way] && staged[way]) ? forward_stage[way] : '0);
    end
  end

  // Check that at most one way offers its entry as the hit
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      offered[way] = way_enable[way] && !forward_data[way]
        && !(forward_flags[way] ? forward_double[way] : way_double[way])
        && ((way_state[way] == STATE_SHARED) || (way_state[way] == STATE_EXCLUSIVE)) && way_match[way];
    end
  end

  // Arm the checks once the reset has been low for four cycles, the shortest
  // reset allowed. From an arbitrary start the reset pipeline can give a
  // shorter pulse that leaves the logic driving this module unreset.
  logic [3:0] reset_low;
  logic checks_armed;
  initial begin
    reset_low = '0;
    checks_armed = 1'b0;
  end
  always_ff @(posedge clk) begin
    reset_low <= {reset_low[2:0], !rst_n};
    if (&reset_low) checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && request_valid) begin
      assert ($onehot0(offered));
    end
  end

  // Register B4
  sf_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // Register the ways to write back apart from the hit or victim way, so that
  // the loop's registers do not also drive the scrub stores along the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
      b4_scrub_push <= '0;
    end else begin
      b4_valid <= request_valid;
      b4_scrub_push <= request_valid ? (scrub & ~primary) : '0;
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
    b4_allocate <= allocate;
    b4_victim_way <= victim;
    b4_victim_live <= allocate && !any_invalid;
    b4_entry_select <= entry_select;
    b4_entry_loop <= entry_loop;
    b4_entry_stage <= entry_stage;
    b4_poisoned_set <= poisoned_set;
    b4_corrected <= |single_ways;
    b4_uncorrectable <= |(way_enable & double);
    b4_scrub <= scrub;
    b4_scrub_central <= scrub_central;
    b4_scrub_loop <= |(scrub_central & loop_primary);
    b4_scrub_stage <= scrub_stage;
    b4_scrub_poison <= |(scrub_central & (loop_poison | (forward_data & forward_poison)));
    b4_queue_moved <= enqueue;
    b4_primary <= primary;
    b4_new_state <= new_state;
    b4_new_presence <= new_presence;
    b4_poison <= way_enable & double;
    b4_rrpv_write <= rrpv_write;
    b4_rrpv <= new_rrpv;
    b4_row <= row_in;
  end

endmodule
