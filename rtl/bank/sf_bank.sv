// Snoop filter tag bank

module sf_bank
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // Requests from the crossbar
  input  logic                  req_valid,
  input  logic [2:0]            req_op,
  input  logic [3:0]            req_cluster,
  input  logic [SET_W-1:0]      req_set,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [SIG_W-1:0]      req_sig,
  output logic                  req_write_due,
  input  logic [1:0]            pred_rrpv,

  // Responses
  output logic                  rsp_valid,
  output logic                  rsp_hit,
  output logic [CLUSTERS-1:0]   rsp_presence,
  output logic [CLUSTERS-1:0]   rsp_snoop,
  output logic [STATUS_W-1:0]   rsp_status,

  // Back-invalidations
  output logic                  bi_valid,
  output logic [SET_W-1:0]      bi_set,
  output logic [TAG_W-1:0]      bi_tag,
  output logic [CLUSTERS-1:0]   bi_presence,
  output logic [1:0]            bi_reason,
  input  logic                  bi_release,

  // Training events
  output logic                  trn_valid,
  output logic [SIG_W-1:0]      trn_sig,
  output logic                  trn_up,

  // Configuration and status
  input  logic [15:0]           cfg_way_disable,
  input  logic [1:0]            cfg_sample_select,
  input  logic                  cfg_inject_valid,
  input  logic [WAY_W-1:0]      cfg_inject_way,
  input  logic                  cfg_inject_double,
  output logic [15:0]           cfg_err_corrected,
  output logic [15:0]           cfg_err_uncorrectable,
  output logic                  cfg_init_done,
  output logic                  cfg_idle
);

  localparam int SLOTS = WRITE_QUEUE_DEPTH;
  localparam int ROW_W = (SIG_W + 2) * WAYS;

  // Reset and configuration registers
  logic                   reset_n;
  logic [15:0]            way_disable;
  logic [WAYS-1:0]        way_enable;
  logic [WAYS-1:0]        resolve_way_enable;
  logic [1:0]             sample_select;
  logic                   inject_valid;
  logic [WAY_W-1:0]       inject_way;
  logic                   inject_double;
  logic                   release_oldest;

  // Request pipeline
  logic                   b0_valid;
  logic [2:0]             b0_op;
  logic [3:0]             b0_cluster;
  logic [SET_W-1:0]       b0_set;
  logic [TAG_W-1:0]       b0_tag;
  logic [SIG_W-1:0]       b0_sig;
  logic                   b1_clk;
  logic                   b1_valid;
  logic [2:0]             b1_op;
  logic [3:0]             b1_cluster;
  logic [SET_W-1:0]       b1_set;
  logic [TAG_W-1:0]       b1_tag;
  logic [SIG_W-1:0]       b1_sig;
  logic [1:0]             b1_insert;
  logic                   b2_clk;
  logic                   b2_valid;
  logic [2:0]             b2_op;
  logic [3:0]             b2_cluster;
  logic [SET_W-1:0]       b2_set;
  logic [TAG_W-1:0]       b2_tag;
  logic [TAG_W-1:0]       b2_history_tag;
  logic [SIG_W-1:0]       b2_sig;
  logic [1:0]             b2_insert;
  logic                   b2_sampled;
  logic                   b3_clk;
  logic                   b3_valid;
  logic [2:0]             b3_op;
  logic [3:0]             b3_cluster;
  logic [SET_W-1:0]       b3_set;
  logic [TAG_W-1:0]       b3_tag;
  logic [SIG_W-1:0]       b3_sig;
  logic [1:0]             b3_insert;
  logic                   b3_sampled;
  logic                   b3_same_set_prev;
  logic                   b3_same_set_copy;
  logic                   b3_same_tag_prev;

  // Initialization
  logic                   init_active;
  logic [SET_W-1:0]       init_address;
  logic                   init_done;

  // Tag ways
  logic [WAYS-1:0][1:0]          way_state;
  logic [WAYS-1:0]               way_match;
  logic [WAYS-1:0]               way_single;
  logic [WAYS-1:0]               way_double;
  logic [WAYS-1:0][CLUSTERS+2:0]     hit_chain;
  logic [WAYS-1:0][ENTRY_DATA_W-1:0] entry_chain;
  logic [CLUSTERS+2:0]               row_hit;
  logic [ENTRY_DATA_W-1:0]           row_entry;
  logic [SET_W-1:0]              tag_address;
  logic [ENTRY_CHECK_W-1:0]      poison_check;
  logic [ENTRY_W-1:0]            poison_word;
  logic [WAYS-1:0]               inject_ways;

  // RRPV array and sampler
  logic [63:0]            rrpv_read_row;
  logic                   rrpv_write_enable;
  logic [6:0]             rrpv_write_address;
  logic [63:0]            rrpv_write_row;
  logic [63:0]            rrpv_write_mask;
  logic                   sampler_read;
  logic                   sampler_enable;
  logic                   sampler_write;
  logic [5:0]             sampler_address;
  logic [ROW_W-1:0]       sampler_write_row;
  logic [255:0]           sampler_read_word;
  logic [ROW_W-1:0]       sampler_read_row;
  logic [255:ROW_W]       unused_sampler_bits;
  logic [ROW_W-1:0]       row_forwarded;

  // History forwarding
  logic [WAYS-1:0]               view_data;
  logic [WAYS-1:0]               view_flags;
  logic [WAYS-1:0]               view_double;
  logic [WAYS-1:0]               forward_data;
  logic [WAYS-1:0]               forward_poison;
  logic [WAYS-1:0][1:0]          forward_state;
  logic [WAYS-1:0]               forward_match;
  logic [WAYS-1:0]               forward_flags;
  logic [WAYS-1:0]               forward_single;
  logic [WAYS-1:0]               forward_double;
  logic [WAYS-1:0][SLOTS:0]      forward_stage;
  logic [2*WAYS-1:0]             forward_rrpv;
  logic [SLOTS+1:0][ENTRY_W-1:0] stage_entry;

  // B4 register
  logic                   b4_valid;
  logic [2:0]             b4_op;
  logic [3:0]             b4_cluster;
  logic [SET_W-1:0]       b4_set;
  logic [TAG_W-1:0]       b4_tag;
  logic [SIG_W-1:0]       b4_sig;
  logic                   b4_sampled;
  logic                   b4_same_set_prev;
  logic                   b4_hit;
  logic [WAYS-1:0]        b4_hit_way;
  logic                   b4_allocate;
  logic [WAYS-1:0]        b4_victim_way;
  logic                   b4_victim_live;
  logic [WAYS-1:0]        b4_entry_select;
  logic                   b4_entry_loop;
  logic [SLOTS:0]         b4_entry_stage;
  logic [TAG_W-1:0]       evicted_tag;
  logic [CLUSTERS-1:0]    evicted_presence;
  logic                   b4_poisoned_set;
  logic                   b4_corrected;
  logic                   b4_uncorrectable;
  logic [WAYS-1:0]        b4_primary;
  logic [1:0]             b4_new_state;
  logic [CLUSTERS-1:0]    b4_new_presence;
  logic [WAYS-1:0]        b4_scrub;
  logic [WAYS-1:0]        b4_scrub_central;
  logic                   b4_scrub_loop;
  logic [SLOTS:0]         b4_scrub_stage;
  logic                   b4_scrub_poison;
  logic                   b4_queue_moved;
  logic [WAYS-1:0]        b4_poison;
  logic                   b4_rrpv_write;
  logic [2*WAYS-1:0]      b4_rrpv;
  logic [ROW_W-1:0]       b4_row;

  // Error injection
  logic [WAY_W-1:0]       armed_way;
  logic                   armed_double;
  logic [WAYS-1:0]        armed_single_ways;
  logic [WAYS-1:0]        armed_double_ways;

  // Write queue
  logic                   enqueue;
  logic [WAYS-1:0]        entry_primary;
  logic [ENTRY_W-1:0]     entry_primary_word;
  logic [WAYS-1:0]        b4_scrub_push;
  logic [ENTRY_W-1:0]     central_scrub_word;
  logic                   entry_sampler;
  logic [ROW_W-1:0]       entry_row;
  logic                   entry_inject;
  logic                   slot_free;
  logic                   write_valid;
  logic [SET_W-1:0]       write_set;
  logic [WAYS-1:0]        write_primary;
  logic [ENTRY_W-1:0]     write_primary_word;
  logic [WAYS-1:0]        write_scrub;
  logic [SCRUB_INDEX_W-1:0] push_index;
  logic [SCRUB_INDEX_W-1:0] pop_index;
  logic [WAYS-1:0]        write_poison;
  logic                   write_inject;
  logic [WAY_W-1:0]       write_inject_way;
  logic                   write_inject_double;
  logic                   sampler_write_valid;
  logic [5:0]             sampler_write_address;
  logic [SLOTS-1:0]                slot_alive;
  logic [SLOTS-1:0][SET_W-1:0]     slot_set;
  logic [SLOTS-1:0][WAYS-1:0]      slot_primary;
  logic [SLOTS-1:0][ENTRY_W-1:0]   slot_primary_word;
  logic [SLOTS-1:0][WAYS-1:0]      slot_scrub;
  logic [SLOTS-1:0][WAYS-1:0]      slot_poison;
  logic [SLOTS-1:0]                slot_sampler;
  logic [SLOTS-1:0][ROW_W-1:0]     slot_row;
  logic [SLOTS-1:0]                slot_inject;
  logic [SLOTS-1:0][WAY_W-1:0]     slot_inject_way;
  logic [SLOTS-1:0]                slot_inject_double;
  logic                   queue_empty;
  logic                   last_enqueue_sampler;

  // Victims
  logic                   victim_push;
  logic [CLUSTERS-1:0]    victim_presence;

  logic                   idle_next;
  logic [7:0]             unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Register the reset and the configuration inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    way_disable <= cfg_way_disable;
    sample_select <= cfg_sample_select;
    inject_way <= cfg_inject_way;
    inject_double <= cfg_inject_double;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid <= 1'b0;
      release_oldest <= 1'b0;
    end else begin
      inject_valid <= cfg_inject_valid;
      release_oldest <= bi_release;
    end
  end

  assign way_enable = ~way_disable[WAYS-1:0];

  // Keep a copy of the enables beside the victim choice, since the ways'
  // copy is spread along the whole row. The copy follows a cycle later,
  // which is safe because the enables change only before the first request,
  // and a request reaches B4 four cycles after B0.
  always_ff @(posedge clk) begin
    resolve_way_enable <= way_enable;
  end

  if (WAYS < 16) begin : g_spare_ways
    logic [15:WAYS] unused_way_disable;
    assign unused_way_disable = way_disable[15:WAYS];
  end

  // Capture the request at the pins (B0)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    b0_op <= req_op;
    b0_cluster <= req_cluster;
    b0_set <= req_set;
    b0_tag <= req_tag;
    b0_sig <= req_sig;
  end

  // Follow the request while the macros read (B1)
  sf_clock_gate u_b1_gate (
    .clk        (clk),
    .enable     (b0_valid),
    .test_enable(scan_en),
    .gated_clk  (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_op <= b0_op;
    b1_cluster <= b0_cluster;
    b1_set <= b0_set;
    b1_tag <= b0_tag;
    b1_sig <= b0_sig;
    b1_insert <= pred_rrpv;
  end

  // Follow the request through capture (B2). The history compares its own
  // copy of the tag, since the ways' copy crosses the whole row.
  sf_clock_gate u_b2_gate (
    .clk        (clk),
    .enable     (b1_valid),
    .test_enable(scan_en),
    .gated_clk  (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_op <= b1_op;
    b2_cluster <= b1_cluster;
    b2_set <= b1_set;
    b2_tag <= b1_tag;
    b2_history_tag <= b1_tag;
    b2_sig <= b1_sig;
    b2_insert <= b1_insert;
    b2_sampled <= b1_set[1:0] == sample_select;
  end

  // Follow the request through correction (B3)
  sf_clock_gate u_b3_gate (
    .clk        (clk),
    .enable     (b2_valid),
    .test_enable(scan_en),
    .gated_clk  (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_op <= b2_op;
    b3_cluster <= b2_cluster;
    b3_set <= b2_set;
    b3_tag <= b2_tag;
    b3_sig <= b2_sig;
    b3_insert <= b2_insert;
    b3_sampled <= b2_sampled;
    b3_same_set_prev <= b3_valid && (b3_set == b2_set);
    b3_same_set_copy <= b3_valid && (b3_set == b2_set);
    b3_same_tag_prev <= b3_tag == b2_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
    end
  end

  // Write invalid entries to every set after reset
  sf_bank_init u_init (
    .clk    (clk),
    .rst_n  (reset_n),
    .active (init_active),
    .address(init_address),
    .done   (init_done)
  );

  assign cfg_init_done = init_done;

  // Drive the tag macros: a read from B0, else the head write, else the sweep
  assign slot_free = !b0_valid && !init_active;
  assign tag_address = init_active ? init_address : (b0_valid ? b0_set : write_set);

  sf_bank_ecc_encode u_poison_encode (
    .data ({STATE_POISONED, {(ENTRY_DATA_W - 2){1'b0}}}),
    .check(poison_check)
  );

  assign poison_word = {poison_check, STATE_POISONED, {(ENTRY_DATA_W - 2){1'b0}}};

  always_comb begin
    inject_ways = '0;
    inject_ways[write_inject_way] = write_inject;
  end

  // Gather along each half of the row towards the centre: the west half
  // from way 0 east, the east half from the last way west
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam bit WEST = w < WAYS / 2;
    localparam bit FIRST = (w == 0) || (w == WAYS - 1);
    localparam int OUTER = WEST ? w - 1 : w + 1;

    logic                        read;
    logic                        write;
    logic [63:0]                 read_word;
    logic [63:0]                 write_word;
    logic [CLUSTERS+2:0]         hit_in;
    logic [ENTRY_DATA_W-1:0]     entry_in;

    if (FIRST) begin : g_outer
      assign hit_in = '0;
      assign entry_in = '0;
    end else begin : g_inner
      assign hit_in = hit_chain[OUTER];
      assign entry_in = entry_chain[OUTER];
    end

    assign read = b0_valid && way_enable[w];
    assign write = write_valid && (write_primary[w] || write_scrub[w] || write_poison[w]);

    sf_sram_256x64 u_tag (
      .clk  (clk),
      .ce   (!test_mode && (read || write || init_active)),
      .we   (!test_mode && (write || init_active)),
      .addr (tag_address),
      .wdata(init_active ? 64'd0 : write_word),
      .rdata(read_word)
    );

    sf_bank_way u_way (
      .clk            (clk),
      .scan_en        (scan_en),
      .enable         (way_enable[w]),
      .capture        (b1_valid),
      .read_word      (read_word),
      .capture_op     (b1_op),
      .capture_cluster(b1_cluster),
      .compare        (b2_valid),
      .request_tag    (b2_tag),
      .entry_state    (way_state[w]),
      .entry_match    (way_match[w]),
      .error_single   (way_single[w]),
      .error_double   (way_double[w]),
      .forward_data   (view_data[w]),
      .forward_flags  (view_flags[w]),
      .forward_double (view_double[w]),
      .hit_in         (hit_in),
      .hit_out        (hit_chain[w]),
      .advance        (b3_valid),
      .entry_select   (b4_entry_select[w]),
      .entry_in       (entry_in),
      .entry_out      (entry_chain[w]),
      .scrub_push     (b4_scrub_push[w]),
      .scrub_central  (b4_scrub_central[w]),
      .central_word   (central_scrub_word),
      .push_index     (push_index),
      .pop_index      (pop_index),
      .write_primary  (write_primary[w]),
      .write_scrub    (write_scrub[w]),
      .inject_single  (inject_ways[w] && !write_inject_double),
      .inject_double  (inject_ways[w] && write_inject_double),
      .primary_word   (write_primary_word),
      .poison_word    (poison_word),
      .write_word     (write_word)
    );
  end

  // Join the two halves of the row at the centre
  assign row_hit = hit_chain[WAYS/2 - 1] | hit_chain[WAYS/2];
  assign row_entry = entry_chain[WAYS/2 - 1] | entry_chain[WAYS/2];

  // Read RRPVs a cycle after the tags, and write them from the B4 register.
  // Reading late leaves only the two newest updates to patch in the history.
  assign rrpv_write_enable = init_active || (b4_valid && b4_rrpv_write);
  assign rrpv_write_address = init_active ? init_address[6:0] : b4_set[SET_W-1:1];
  assign rrpv_write_row = init_active ? {64{1'b1}} : {32'(b4_rrpv), 32'(b4_rrpv)};
  assign rrpv_write_mask = init_active ? {64{1'b1}} : (b4_set[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

  sf_rf_128x64 u_rrpv (
    .clk  (clk),
    .ren  (!test_mode && b1_valid),
    .raddr(b1_set[SET_W-1:1]),
    .rdata(rrpv_read_row),
    .wen  (!test_mode && rrpv_write_enable),
    .waddr(rrpv_write_address),
    .wdata(rrpv_write_row),
    .wmask(rrpv_write_mask)
  );

  // Read the sampler row from B2 so that it arrives for B4 without two row
  // registers. Its writes therefore use the free slot two edges after their tag slot.
  assign sampler_read = b2_valid && (b2_set[1:0] == sample_select);
  assign sampler_write = sampler_write_valid || init_active;
  assign sampler_enable = !test_mode && (sampler_read || sampler_write);
  assign sampler_address = init_active ? init_address[5:0] : (sampler_read ? b2_set[SET_W-1:2] : sampler_write_address);

  sf_sram_64x256 u_sampler (
    .clk  (clk),
    .ce   (sampler_enable),
    .we   (!test_mode && sampler_write),
    .addr (sampler_address),
    .wdata(init_active ? 256'd0 : {{(256 - ROW_W){1'b0}}, sampler_write_row}),
    .rdata(sampler_read_word)
  );

  assign sampler_read_row = sampler_read_word[ROW_W-1:0];
  assign unused_sampler_bits = sampler_read_word[255:ROW_W];

  // Forward queued writes to the lookup in B3
  sf_bank_history #(.SLOTS(SLOTS)) u_history (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .advance           (b2_valid),
    .request_set       (b2_set),
    .request_tag       (b2_history_tag),
    .rrpv_row          (rrpv_read_row),
    .loop_valid        (b4_valid),
    .loop_enqueue      (enqueue),
    .loop_set          (b4_set),
    .loop_tag          (b4_tag),
    .loop_primary      (b4_primary),
    .loop_state        (b4_new_state),
    .loop_scrub        (b4_scrub),
    .loop_poison       (b4_poison),
    .loop_rrpv_write   (b4_rrpv_write),
    .loop_rrpv         (b4_rrpv),
    .armed_single_ways (armed_single_ways),
    .armed_double_ways (armed_double_ways),
    .slot_alive        (slot_alive),
    .slot_set          (slot_set),
    .slot_primary      (slot_primary),
    .slot_primary_word (slot_primary_word),
    .slot_scrub        (slot_scrub),
    .slot_poison       (slot_poison),
    .slot_inject       (slot_inject),
    .slot_inject_way   (slot_inject_way),
    .slot_inject_double(slot_inject_double),
    .view_data         (view_data),
    .view_flags        (view_flags),
    .view_double       (view_double),
    .forward_data      (forward_data),
    .forward_poison    (forward_poison),
    .forward_state     (forward_state),
    .forward_match     (forward_match),
    .forward_flags     (forward_flags),
    .forward_single    (forward_single),
    .forward_double    (forward_double),
    .forward_stage     (forward_stage),
    .forward_rrpv      (forward_rrpv)
  );

  // Forward queued sampler rows to the lookup in B4
  sf_bank_row_forward #(.SLOTS(SLOTS)) u_row_forward (
    .request_set (b3_set),
    .read_row    (sampler_read_row),
    .slot_alive  (slot_alive),
    .slot_set    (slot_set),
    .slot_sampler(slot_sampler),
    .slot_row    (slot_row),
    .row         (row_forwarded)
  );

  // Resolve the lookup (B4)
  sf_bank_resolve #(.SLOTS(SLOTS)) u_resolve (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request_valid     (b3_valid),
    .request_op        (b3_op),
    .request_cluster   (b3_cluster),
    .request_set       (b3_set),
    .request_tag       (b3_tag),
    .request_sig       (b3_sig),
    .request_insert    (b3_insert),
    .request_sampled   (b3_sampled),
    .same_set_prev     (b3_same_set_prev),
    .same_set_copy     (b3_same_set_copy),
    .same_tag_prev     (b3_same_tag_prev),
    .way_enable        (resolve_way_enable),
    .way_state         (way_state),
    .way_match         (way_match),
    .way_single        (way_single),
    .way_double        (way_double),
    .row_hit           (row_hit),
    .forward_data      (forward_data),
    .forward_poison    (forward_poison),
    .forward_state     (forward_state),
    .forward_match     (forward_match),
    .forward_flags     (forward_flags),
    .forward_single    (forward_single),
    .forward_double    (forward_double),
    .forward_stage     (forward_stage),
    .forward_rrpv      (forward_rrpv),
    .stage_entry       (stage_entry[SLOTS:0]),
    .enqueue           (enqueue),
    .armed_single_ways (armed_single_ways),
    .armed_double_ways (armed_double_ways),
    .row_in            (row_forwarded),
    .b4_valid          (b4_valid),
    .b4_op             (b4_op),
    .b4_cluster        (b4_cluster),
    .b4_set            (b4_set),
    .b4_tag            (b4_tag),
    .b4_sig            (b4_sig),
    .b4_sampled        (b4_sampled),
    .b4_same_set_prev  (b4_same_set_prev),
    .b4_hit            (b4_hit),
    .b4_hit_way        (b4_hit_way),
    .b4_allocate       (b4_allocate),
    .b4_victim_way     (b4_victim_way),
    .b4_victim_live    (b4_victim_live),
    .b4_entry_select   (b4_entry_select),
    .b4_entry_loop     (b4_entry_loop),
    .b4_entry_stage    (b4_entry_stage),
    .b4_poisoned_set   (b4_poisoned_set),
    .b4_corrected      (b4_corrected),
    .b4_uncorrectable  (b4_uncorrectable),
    .b4_scrub          (b4_scrub),
    .b4_scrub_central  (b4_scrub_central),
    .b4_scrub_push     (b4_scrub_push),
    .b4_scrub_loop     (b4_scrub_loop),
    .b4_scrub_stage    (b4_scrub_stage),
    .b4_scrub_poison   (b4_scrub_poison),
    .b4_queue_moved    (b4_queue_moved),
    .b4_primary        (b4_primary),
    .b4_new_state      (b4_new_state),
    .b4_new_presence   (b4_new_presence),
    .b4_poison         (b4_poison),
    .b4_rrpv_write     (b4_rrpv_write),
    .b4_rrpv           (b4_rrpv),
    .b4_row            (b4_row)
  );

  // Answer, back-invalidate, train and queue the writes (B5)
  sf_bank_update #(.SLOTS(SLOTS)) u_update (
    .clk                 (clk),
    .rst_n               (reset_n),
    .b4_valid            (b4_valid),
    .b4_op               (b4_op),
    .b4_cluster          (b4_cluster),
    .b4_set              (b4_set),
    .b4_tag              (b4_tag),
    .b4_sig              (b4_sig),
    .b4_sampled          (b4_sampled),
    .b4_same_set_prev    (b4_same_set_prev),
    .b4_hit              (b4_hit),
    .b4_hit_way          (b4_hit_way),
    .b4_allocate         (b4_allocate),
    .b4_victim_way       (b4_victim_way),
    .b4_victim_live      (b4_victim_live),
    .b4_poisoned_set     (b4_poisoned_set),
    .b4_corrected        (b4_corrected),
    .b4_uncorrectable    (b4_uncorrectable),
    .b4_primary          (b4_primary),
    .b4_new_state        (b4_new_state),
    .b4_new_presence     (b4_new_presence),
    .b4_scrub            (b4_scrub),
    .b4_scrub_loop       (b4_scrub_loop),
    .b4_scrub_stage      (b4_scrub_stage),
    .b4_scrub_poison     (b4_scrub_poison),
    .b4_entry_loop       (b4_entry_loop),
    .b4_entry_stage      (b4_entry_stage),
    .b4_queue_moved      (b4_queue_moved),
    .b4_poison           (b4_poison),
    .b4_row              (b4_row),
    .row_entry           (row_entry),
    .stage_entry         (stage_entry),
    .poison_word         (poison_word),
    .evicted_tag         (evicted_tag),
    .evicted_presence    (evicted_presence),
    .victim_presence     (victim_presence),
    .last_enqueue_sampler(last_enqueue_sampler),
    .newest_row          (slot_row[0]),
    .inject_valid        (inject_valid),
    .inject_way          (inject_way),
    .inject_double       (inject_double),
    .armed_way           (armed_way),
    .armed_double        (armed_double),
    .armed_single_ways   (armed_single_ways),
    .armed_double_ways   (armed_double_ways),
    .enqueue             (enqueue),
    .entry_primary       (entry_primary),
    .entry_primary_word  (entry_primary_word),
    .central_scrub_word  (central_scrub_word),
    .entry_sampler       (entry_sampler),
    .entry_row           (entry_row),
    .entry_inject        (entry_inject),
    .victim_push         (victim_push),
    .rsp_valid           (rsp_valid),
    .rsp_hit             (rsp_hit),
    .rsp_presence        (rsp_presence),
    .rsp_snoop           (rsp_snoop),
    .rsp_status          (rsp_status),
    .bi_valid            (bi_valid),
    .bi_set              (bi_set),
    .bi_tag              (bi_tag),
    .bi_presence         (bi_presence),
    .bi_reason           (bi_reason),
    .trn_valid           (trn_valid),
    .trn_sig             (trn_sig),
    .trn_up              (trn_up),
    .req_write_due       (req_write_due),
    .err_corrected       (cfg_err_corrected),
    .err_uncorrectable   (cfg_err_uncorrectable)
  );

  // Queue tag and sampler writes until a slot is free
  sf_bank_write_queue #(.SLOTS(SLOTS)) u_queue (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .enqueue              (enqueue),
    .in_set               (b4_set),
    .in_primary           (entry_primary),
    .in_primary_word      (entry_primary_word),
    .in_scrub             (b4_scrub_push),
    .in_poison            (b4_poison),
    .in_sampler           (entry_sampler),
    .in_row               (entry_row),
    .in_inject            (entry_inject),
    .in_inject_way        (armed_way),
    .in_inject_double     (armed_double),
    .slot_free            (slot_free),
    .write_valid          (write_valid),
    .write_set            (write_set),
    .write_primary        (write_primary),
    .write_primary_word   (write_primary_word),
    .write_scrub          (write_scrub),
    .write_poison         (write_poison),
    .write_inject         (write_inject),
    .write_inject_way     (write_inject_way),
    .write_inject_double  (write_inject_double),
    .push_index           (push_index),
    .pop_index            (pop_index),
    .sampler_write_valid  (sampler_write_valid),
    .sampler_write_address(sampler_write_address),
    .sampler_write_row    (sampler_write_row),
    .slot_alive           (slot_alive),
    .slot_set             (slot_set),
    .slot_primary         (slot_primary),
    .slot_primary_word    (slot_primary_word),
    .slot_scrub           (slot_scrub),
    .slot_poison          (slot_poison),
    .slot_sampler         (slot_sampler),
    .slot_row             (slot_row),
    .slot_inject          (slot_inject),
    .slot_inject_way      (slot_inject_way),
    .slot_inject_double   (slot_inject_double),
    .stage_entry          (stage_entry),
    .empty                (queue_empty),
    .last_enqueue_sampler (last_enqueue_sampler)
  );

  // Hold victims until their back-invalidation has left the slice
  sf_bank_victims u_victims (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .push          (victim_push),
    .push_set      (b4_set),
    .push_tag      (evicted_tag),
    .push_presence (evicted_presence),
    .release_oldest(release_oldest),
    .lookup_set    (b4_set),
    .lookup_tag    (b4_tag),
    .match_presence(victim_presence)
  );

  // Report idle when no request is in the pipeline and no write waits
  assign idle_next = init_done && !req_valid && !b0_valid && !b1_valid && !b2_valid && !b3_valid && !b4_valid && !rsp_valid && queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= idle_next;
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
    reset_low <= {reset_low[2:0], !reset_n};
    if (&reset_low) checks_armed <= 1'b1;
  end

  // Check the request contract
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && !test_mode) begin
      assert (!(req_valid && !init_done));
      assert (!(sampler_read && sampler_write_valid));
    end
  end

endmodule
