// Tag way capture, correction and compare

module sf_bank_way
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // Read side
  input  logic                    capture,
  input  logic [63:0]             read_word,
  input  logic                    compare,
  input  logic [TAG_W-1:0]        request_tag,
  output logic [1:0]              entry_state,
  output logic [TAG_W-1:0]        entry_tag,
  output logic [CLUSTERS-1:0]     entry_presence,
  output logic                    entry_match,
  output logic                    error_single,
  output logic                    error_double,

  // Write side
  input  logic                    write_primary,
  input  logic                    write_scrub,
  input  logic                    inject_single,
  input  logic                    inject_double,
  input  logic [ENTRY_W-1:0]      primary_word,
  input  logic [ENTRY_W-1:0]      scrub_word,
  input  logic [ENTRY_W-1:0]      poison_word,
  output logic [63:0]             write_word
);

  logic                    capture_clk;
  logic                    compare_clk;
  logic [ENTRY_W-1:0]      captured;
  logic [ENTRY_DATA_W-1:0] corrected;
  logic                    single;
  logic                    double;
  logic [ENTRY_W-1:0]      selected;
  logic [ENTRY_W-1:0]      flipped;
  logic [63:ENTRY_W]       unused_read_bits;

  assign unused_read_bits = read_word[63:ENTRY_W];

  // Capture the macro output (B2)
  sf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_word[ENTRY_W-1:0];
  end

  // Correct the entry (B3)
  sf_bank_ecc_decode u_decode (
    .word        (captured),
    .data        (corrected),
    .error_single(single),
    .error_double(double)
  );

  sf_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  // Register the corrected entry and its tag compare
  always_ff @(posedge compare_clk) begin
    entry_state <= corrected[47:46];
    entry_tag <= corrected[45:16];
    entry_presence <= corrected[15:0];
    entry_match <= corrected[45:16] == request_tag;
    error_single <= single;
    error_double <= double;
  end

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
