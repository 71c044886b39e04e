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

  // Update held in the B4 register
  input  logic                                loop_valid,
  input  logic [SET_W-1:0]                    loop_set,
  input  logic [TAG_W-1:0]                    loop_tag,
  input  logic [WAYS-1:0]                     loop_primary,
  input  logic [1:0]                          loop_state,
  input  logic [CLUSTERS-1:0]                 loop_presence,
  input  logic [WAYS-1:0]                     loop_scrub,
  input  logic [ENTRY_DATA_W-1:0]             loop_scrub_data,
  input  logic [WAYS-1:0]                     loop_poison,
  input  logic                                loop_rrpv_write,
  input  logic [2*WAYS-1:0]                   loop_rrpv,

  // Armed error injection
  input  logic                                armed,
  input  logic [WAY_W-1:0]                    armed_way,
  input  logic                                armed_double,

  // Write queue entries, newest first
  input  logic [SLOTS-1:0]                    slot_alive,
  input  logic [SLOTS-1:0][SET_W-1:0]         slot_set,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_primary,
  input  logic [SLOTS-1:0][ENTRY_W-1:0]       slot_primary_word,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_scrub,
  input  logic [SLOTS-1:0][ENTRY_W-1:0]       slot_scrub_word,
  input  logic [SLOTS-1:0][WAYS-1:0]          slot_poison,
  input  logic [SLOTS-1:0]                    slot_inject,
  input  logic [SLOTS-1:0][WAY_W-1:0]         slot_inject_way,
  input  logic [SLOTS-1:0]                    slot_inject_double,

  // Forwarded way contents and RRPVs for B4
  output logic [WAYS-1:0]                     forward_valid,
  output logic [WAYS-1:0][1:0]                forward_state,
  output logic [WAYS-1:0][TAG_W-1:0]          forward_tag,
  output logic [WAYS-1:0][CLUSTERS-1:0]       forward_presence,
  output logic [WAYS-1:0]                     forward_match,
  output logic [WAYS-1:0]                     forward_single,
  output logic [WAYS-1:0]                     forward_double,
  output logic [2*WAYS-1:0]                   forward_rrpv
);

  localparam int SOURCES = SLOTS + 1;
  localparam logic [ENTRY_DATA_W-1:0] POISON_DATA = {STATE_POISONED, {(ENTRY_DATA_W - 2){1'b0}}};

  logic                                 advance_clk;
  logic                                 delayed_valid;
  logic [SET_W-1:0]                     delayed_set;
  logic [2*WAYS-1:0]                    delayed_rrpv;
  logic [2*WAYS-1:0]                    rrpv_next;

  logic [SOURCES-1:0]                   source_hit;
  logic [SOURCES-1:0][WAYS-1:0]         source_primary;
  logic [SOURCES-1:0][WAYS-1:0]         source_scrub;
  logic [SOURCES-1:0][WAYS-1:0]         source_poison;
  logic [SOURCES-1:0][ENTRY_DATA_W-1:0] source_primary_data;
  logic [SOURCES-1:0][ENTRY_DATA_W-1:0] source_scrub_data;
  logic [SOURCES-1:0]                   source_primary_match;
  logic [SOURCES-1:0]                   source_scrub_match;
  logic [SOURCES-1:0][WAYS-1:0]         source_inject;
  logic [SOURCES-1:0]                   source_inject_double;

  logic [WAYS-1:0]                      valid_next;
  logic [WAYS-1:0][ENTRY_DATA_W-1:0]    data_next;
  logic [WAYS-1:0]                      match_next;
  logic [WAYS-1:0]                      single_next;
  logic [WAYS-1:0]                      double_next;
  logic [WAYS-1:0]                      armed_ways;

  // Decode the armed injection way
  always_comb begin
    armed_ways = '0;
    armed_ways[armed_way] = armed;
  end

  // Gather the sources, the B4 register first
  always_comb begin
    source_hit[0] = loop_valid && (loop_set == request_set);
    source_primary[0] = loop_primary;
    source_scrub[0] = loop_scrub;
    source_poison[0] = loop_poison;
    source_primary_data[0] = {loop_state, loop_tag, loop_presence};
    source_scrub_data[0] = loop_scrub_data;
    source_inject[0] = armed_ways & (loop_primary | loop_scrub | loop_poison);
    source_inject_double[0] = armed_double;
    for (int slot = 0; slot < SLOTS; slot++) begin
      source_hit[slot + 1] = slot_alive[slot] && (slot_set[slot] == request_set);
      source_primary[slot + 1] = slot_primary[slot];
      source_scrub[slot + 1] = slot_scrub[slot];
      source_poison[slot + 1] = slot_poison[slot];
      source_primary_data[slot + 1] = slot_primary_word[slot][ENTRY_DATA_W-1:0];
      source_scrub_data[slot + 1] = slot_scrub_word[slot][ENTRY_DATA_W-1:0];
      source_inject[slot + 1] = '0;
      source_inject[slot + 1][slot_inject_way[slot]] = slot_inject[slot];
      source_inject_double[slot + 1] = slot_inject_double[slot];
    end
  end

  // Compare each source's tags with the lookup
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign source_primary_match[source] = source_primary_data[source][45:16] == request_tag;
    assign source_scrub_match[source] = source_scrub_data[source][45:16] == request_tag;
  end

  // Take the newest write of each way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      valid_next[way] = 1'b0;
      data_next[way] = '0;
      match_next[way] = 1'b0;
      single_next[way] = 1'b0;
      double_next[way] = 1'b0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (source_hit[source] && (source_primary[source][way] || source_scrub[source][way] || source_poison[source][way])) begin
          valid_next[way] = 1'b1;
          if (source_primary[source][way]) begin
            data_next[way] = source_primary_data[source];
            match_next[way] = source_primary_match[source];
          end else if (source_scrub[source][way]) begin
            data_next[way] = source_scrub_data[source];
            match_next[way] = source_scrub_match[source];
          end else begin
            data_next[way] = POISON_DATA;
            match_next[way] = 1'b0;
          end
          single_next[way] = source_inject[source][way] && !source_inject_double[source];
          double_next[way] = source_inject[source][way] && source_inject_double[source];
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
    for (int way = 0; way < WAYS; way++) begin
      forward_valid[way] <= valid_next[way];
      forward_state[way] <= data_next[way][47:46];
      forward_tag[way] <= data_next[way][45:16];
      forward_presence[way] <= data_next[way][15:0];
      forward_match[way] <= match_next[way];
      forward_single[way] <= single_next[way];
      forward_double[way] <= double_next[way];
    end
  end

endmodule
