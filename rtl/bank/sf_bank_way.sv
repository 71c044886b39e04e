// Tag way capture, correction, compare and gather

module sf_bank_way
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,

  // Read side
  input  logic                    capture,
  input  logic [63:0]             read_word,
  input  logic [2:0]              capture_op,
  input  logic [3:0]              capture_cluster,
  input  logic                    compare,
  input  logic [TAG_W-1:0]        request_tag,
  output logic [1:0]              entry_state,
  output logic                    entry_match,
  output logic                    error_single,
  output logic                    error_double,

  // History view of this way, for the lookup in B3
  input  logic                    forward_data,
  input  logic                    forward_flags,
  input  logic                    forward_double,

  // Update of the hit entry gathered along the row
  input  logic [CLUSTERS+2:0]     hit_in,
  output logic [CLUSTERS+2:0]     hit_out,

  // Hit or victim entry gathered a cycle later
  input  logic                    advance,
  input  logic                    entry_select,
  input  logic [ENTRY_DATA_W-1:0] entry_in,
  output logic [ENTRY_DATA_W-1:0] entry_out,

  // Corrected word of this way kept for its write-back, taken from the
  // centre when the way's newest entry is still queued
  input  logic                    scrub_push,
  input  logic                    scrub_central,
  input  logic [ENTRY_W-1:0]      central_word,
  input  logic [SCRUB_INDEX_W-1:0] push_index,
  input  logic [SCRUB_INDEX_W-1:0] pop_index,

  // Write side
  input  logic                    write_primary,
  input  logic                    write_scrub,
  input  logic                    inject_single,
  input  logic                    inject_double,
  input  logic [ENTRY_W-1:0]      primary_word,
  input  logic [ENTRY_W-1:0]      poison_word,
  output logic [63:0]             write_word
);

  logic                     capture_clk;
  logic                     compare_clk;
  logic                     advance_clk;
  logic [ENTRY_CHECK_W-1:0] recomputed;
  logic [ENTRY_DATA_W-1:0]  captured;
  logic [ENTRY_CHECK_W-1:0] syndrome;
  logic [2:0]               request_op;
  logic [3:0]               request_cluster;
  logic [ENTRY_DATA_W-1:0]  corrected;
  logic                     single;
  logic                     double;
  logic [TAG_W-1:0]         entry_tag;
  logic [CLUSTERS-1:0]      entry_presence;
  logic [CLUSTERS-1:0]      next_presence;
  logic [1:0]               next_state;
  logic                     next_write;
  logic [CLUSTERS-1:0]      update_presence;
  logic [1:0]               update_state;
  logic                     update_write;
  logic                     held_forward_data;
  logic                     held_forward_flags;
  logic                     held_forward_double;
  logic [ENTRY_DATA_W-1:0]  held_entry;
  logic                     view_double;
  logic                     live;
  logic                     hit;
  logic [ENTRY_CHECK_W-1:0] scrub_check;
  logic [ENTRY_W-1:0]       scrub_in;
  logic [ENTRY_W-1:0]       scrub_store [SCRUB_DEPTH];
  logic [ENTRY_W-1:0]       scrub_word;
  logic [ENTRY_W-1:0]       selected;
  logic [ENTRY_W-1:0]       flipped;
  logic [63:ENTRY_W]        unused_read_bits;

  assign unused_read_bits = read_word[63:ENTRY_W];

  // Capture the macro output and its syndrome (B2). The check bits are
  // recomputed before the register, where the macro's output leaves time.
  sf_bank_ecc_encode u_check (
    .data (read_word[ENTRY_DATA_W-1:0]),
    .check(recomputed)
  );

  sf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // Take the operation along with the entry, so that the update below does
  // not wait for it to cross the row
  always_ff @(posedge capture_clk) begin
    captured <= read_word[ENTRY_DATA_W-1:0];
    syndrome <= recomputed ^ read_word[ENTRY_W-1:ENTRY_DATA_W];
    request_op <= capture_op;
    request_cluster <= capture_cluster;
  end

  // Correct the entry (B3)
  sf_bank_ecc_decode u_decode (
    .read_data   (captured),
    .syndrome    (syndrome),
    .data        (corrected),
    .error_single(single),
    .error_double(double)
  );

  // Work out the entry's update by this lookup, in case it hits
  sf_bank_entry_update u_update (
    .op          (request_op),
    .cluster     (request_cluster),
    .old_presence(corrected[15:0]),
    .old_state   (corrected[47:46]),
    .new_presence(next_presence),
    .new_state   (next_state),
    .write       (next_write)
  );

  sf_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  // Register the corrected entry, its compare and update, and the history's view
  always_ff @(posedge compare_clk) begin
    entry_state <= corrected[47:46];
    entry_tag <= corrected[45:16];
    entry_presence <= corrected[15:0];
    entry_match <= corrected[45:16] == request_tag;
    update_presence <= next_presence;
    update_state <= next_state;
    update_write <= next_write;
    error_single <= single;
    error_double <= double;
    held_forward_data <= forward_data;
    held_forward_flags <= forward_flags;
    held_forward_double <= forward_double;
  end

  // Offer the entry's update as the hit unless the history holds a newer
  // entry. A way that the B4 register writes is left to the centre, which
  // takes the hit from there, and no other way can hold the same live tag.
  always_comb begin
    if (held_forward_flags) begin
      view_double = held_forward_double;
    end else begin
      view_double = error_double;
    end
  end

  assign live = (entry_state == STATE_SHARED) || (entry_state == STATE_EXCLUSIVE);
  assign hit = enable && !held_forward_data && !view_double && live && entry_match;
  assign hit_out = hit_in | (hit ? {update_presence, update_state, update_write} : '0);

  // Hold the entry for the gathers in B5
  sf_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    held_entry <= {entry_state, entry_tag, entry_presence};
  end

  assign entry_out = entry_in | (entry_select ? held_entry : '0);

  // Store the corrected word until its entry's write slot. The stores of
  // all ways are numbered by the queue's entries, so each way reads the
  // slot of the entry being written.
  sf_bank_ecc_encode u_scrub_check (
    .data (held_entry),
    .check(scrub_check)
  );

  assign scrub_in = scrub_central ? central_word : {scrub_check, held_entry};

  for (genvar index = 0; index < SCRUB_DEPTH; index++) begin : g_store
    logic               store_clk;
    logic [ENTRY_W-1:0] word;

    sf_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (scrub_push && (push_index == SCRUB_INDEX_W'(index))),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= scrub_in;
    end

    assign scrub_store[index] = word;
  end

  assign scrub_word = scrub_store[pop_index];

  // Select the write word and apply an armed error injection
  always_comb begin
    if (write_primary) begin
      selected = primary_word;
    end else if (write_scrub) begin
      selected = scrub_word;
    end else begin
      selected = poison_word;
    end
    flipped = selected;
    flipped[0] = selected[0] ^ (inject_single | inject_double);
    flipped[1] = selected[1] ^ inject_double;
  end

  assign write_word = {{(64 - ENTRY_W){1'b0}}, flipped};

endmodule
