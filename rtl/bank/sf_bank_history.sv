// Forwarding from the write history (B3)

module sf_bank_history
  import sf_pkg::*;
#(
  parameter int SLOTS = WRITE_QUEUE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Lookup in B3
  input  logic                                advance,
  input  logic [SET_W-1:0]                    request_set,
  input  logic [TAG_W-1:0]                    request_tag,
  input  logic [63:0]                         rrpv_row,

  // Update held in the B4 register, queued at the next edge when it writes
  input  logic                                loop_valid,
  input  logic                                loop_enqueue,
  input  logic [SET_W-1:0]                    loop_set,
  input  logic [TAG_W-1:0]                    loop_tag,
  input  logic [WAYS-1:0]                     loop_primary,
  input  logic [1:0]                          loop_state,
  input  logic [WAYS-1:0]                     loop_scrub,
  input  logic [WAYS-1:0]                     loop_poison,
  input  logic                                loop_rrpv_write,
  input  logic [2*WAYS-1:0]                   loop_rrpv,

  // Armed error injection, by way
  input  logic [WAYS-1:0]                     armed_single_ways,
  input  logic [WAYS-1:0]                     armed_double_ways,

  // Write queue entries, newest first
  input  logic [SLOTS-1:0]                    slot_alive,
  input  logic [SLOTS-1:0][SET_W-1:0]         slot_set,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_primary,
  input  logic [SLOTS-1:0][ENTRY_W-1:0]       slot_primary_word,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_scrub,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_poison,
  input  logic [SLOTS-1:0]                    slot_inject,
  input  logic [SLOTS-1:0][WAY_W-1:0]         slot_inject_way,
  input  logic [SLOTS-1:0]                    slot_inject_double,

  // History view of each way for the ways themselves, before the register
  output logic [WAYS-1:0]                     view_data,
  output logic [WAYS-1:0]                     view_flags,
  output logic [WAYS-1:0]                     view_double,

  // Registered view for B4: state, match and error flags of each way, and
  // the queue stage that holds its entry in B4
  output logic [WAYS-1:0]                     forward_data,
  output logic [WAYS-1:0]                     forward_poison,
  output logic [WAYS-1:0][1:0]                forward_state,
  output logic [WAYS-1:0]                     forward_match,
  output logic [WAYS-1:0]                     forward_flags,
  output logic [WAYS-1:0]                     forward_single,
  output logic [WAYS-1:0]                     forward_double,
  output logic [WAYS-1:0][SLOTS:0]            forward_stage,
  output logic [2*WAYS-1:0]                   forward_rrpv
);

  localparam int SOURCES = SLOTS + 1;

  logic              advance_clk;
  logic              delayed_valid;
  logic [SET_W-1:0]  delayed_set;
  logic [2*WAYS-1:0] delayed_rrpv;
  logic [2*WAYS-1:0] rrpv_next;

  logic [SOURCES-1:0]            source_hit;
  logic [SOURCES-1:0][WAYS-1:0]  source_primary;
  logic [SOURCES-1:0][WAYS-1:0]  source_scrub;
  logic [SOURCES-1:0][WAYS-1:0]  source_poison;
  logic [SOURCES-1:0][1:0]       source_state;
  logic [SOURCES-1:0][TAG_W-1:0] source_tag;
  logic [SOURCES-1:0]            source_match;
  logic [SOURCES-1:0][WAYS-1:0]  source_single;
  logic [SOURCES-1:0][WAYS-1:0]  source_double;
  logic [SOURCES-1:0][SLOTS:0]   source_stage;

  logic [WAYS-1:0]          poison_next;
  logic [WAYS-1:0]          single_next;
  logic [WAYS-1:0][1:0]     state_next;
  logic [WAYS-1:0]          match_next;
  logic [WAYS-1:0][SLOTS:0] stage_next;

  // Gather the sources, the B4 register first. A source's entry is found in
  // B4 at the queue stage where it will be after this edge: the B4 register
  // goes to stage 0 and every slot moves up one when it is queued.
  always_comb begin
    source_hit[0] = loop_valid && (loop_set == request_set);
    source_primary[0] = loop_primary;
    source_scrub[0] = loop_scrub;
    source_poison[0] = loop_poison;
    source_state[0] = loop_state;
    source_tag[0] = loop_tag;
    source_single[0] = armed_single_ways & (loop_primary | loop_scrub | loop_poison);
    source_double[0] = armed_double_ways & (loop_primary | loop_scrub | loop_poison);
    source_stage[0] = (SLOTS + 1)'(1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      source_hit[slot + 1] = slot_alive[slot] && (slot_set[slot] == request_set);
      source_primary[slot + 1] = slot_primary[slot];
      source_scrub[slot + 1] = slot_scrub[slot];
      source_poison[slot + 1] = slot_poison[slot];
      source_state[slot + 1] = slot_primary_word[slot][47:46];
      source_tag[slot + 1] = slot_primary_word[slot][45:16];
      source_single[slot + 1] = '0;
      source_double[slot + 1] = '0;
      source_single[slot + 1][slot_inject_way[slot]] = slot_inject[slot] && !slot_inject_double[slot];
      source_double[slot + 1][slot_inject_way[slot]] = slot_inject[slot] && slot_inject_double[slot];
      source_stage[slot + 1] = (SLOTS + 1)'(1) << (slot + (loop_enqueue ? 1 : 0));
    end
  end

  // Compare each source's tag with the lookup
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign source_match[source] = source_tag[source] == request_tag;
  end

  // Take the newest entry and the newest error flags of each way. A scrub
  // writes back the entry that the older sources or the macro already give,
  // so it changes only the error flags.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      view_data[way] = 1'b0;
      view_flags[way] = 1'b0;
      single_next[way] = 1'b0;
      view_double[way] = 1'b0;
      poison_next[way] = 1'b0;
      state_next[way] = '0;
      match_next[way] = 1'b0;
      stage_next[way] = '0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (source_hit[source] && (source_primary[source][way] || source_poison[source][way])) begin
          view_data[way] = 1'b1;
          poison_next[way] = !source_primary[source][way];
          state_next[way] = source_primary[source][way] ? source_state[source] : STATE_POISONED;
          match_next[way] = source_primary[source][way] && source_match[source];
          stage_next[way] = source_stage[source];
        end
        if (source_hit[source] && (source_primary[source][way] || source_scrub[source][way] || source_poison[source][way])) begin
          view_flags[way] = 1'b1;
          single_next[way] = source_single[source][way];
          view_double[way] = source_double[source][way];
        end
      end
    end
  end

  // Patch the RRPVs read this cycle with the two newest updates
  always_comb begin
    rrpv_next = request_set[0] ? rrpv_row[63:32] : rrpv_row[31:0];
    if (delayed_valid && (delayed_set == request_set)) begin
      rrpv_next = delayed_rrpv;
    end
    if (loop_valid && loop_rrpv_write && (loop_set == request_set)) begin
      rrpv_next = loop_rrpv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= loop_valid & loop_rrpv_write;
    end
  end

  always_ff @(posedge clk) begin
    delayed_set <= loop_set;
    delayed_rrpv <= loop_rrpv;
  end

  // Register the forwarded view
  sf_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    forward_rrpv <= rrpv_next;
    forward_data <= view_data;
    forward_poison <= poison_next;
    forward_state <= state_next;
    forward_match <= match_next;
    forward_flags <= view_flags;
    forward_single <= single_next;
    forward_double <= view_double;
    forward_stage <= stage_next;
  end

endmodule
