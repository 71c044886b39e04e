// Write queue and forwarding history

module sf_bank_write_queue
  import sf_pkg::*;
#(
  parameter int SLOTS = WRITE_QUEUE_DEPTH,
  parameter int ROW_W = (SIG_W + 2) * WAYS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,

  // New entry from B5
  input  logic                              enqueue,
  input  logic [SET_W-1:0]                  in_set,
  input  logic [WAYS-1:0]                   in_primary,
  input  logic [ENTRY_W-1:0]                in_primary_word,
  input  logic [WAYS-1:0]                   in_scrub,
  input  logic [ENTRY_W-1:0]                in_scrub_word,
  input  logic [WAYS-1:0]                   in_poison,
  input  logic                              in_sampler,
  input  logic [ROW_W-1:0]                      in_row,
  input  logic                              in_inject,
  input  logic [WAY_W-1:0]                  in_inject_way,
  input  logic                              in_inject_double,

  // Tag write at the next edge
  input  logic                              slot_free,
  output logic                              write_valid,
  output logic [SET_W-1:0]                  write_set,
  output logic [WAYS-1:0]                   write_primary,
  output logic [ENTRY_W-1:0]                write_primary_word,
  output logic [WAYS-1:0]                   write_scrub,
  output logic [ENTRY_W-1:0]                write_scrub_word,
  output logic [WAYS-1:0]                   write_poison,
  output logic                              write_inject,
  output logic [WAY_W-1:0]                  write_inject_way,
  output logic                              write_inject_double,

  // Sampler row write, two edges after its tag write
  output logic                              sampler_write_valid,
  output logic [5:0]                        sampler_write_address,
  output logic [ROW_W-1:0]                      sampler_write_row,

  // Every stored entry, newest at slot 0
  output logic [SLOTS-1:0]                  slot_alive,
  output logic [SLOTS-1:0][SET_W-1:0]       slot_set,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_primary,
  output logic [SLOTS-1:0][ENTRY_W-1:0]     slot_primary_word,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_scrub,
  output logic [SLOTS-1:0][ENTRY_W-1:0]     slot_scrub_word,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_poison,
  output logic [SLOTS-1:0]                  slot_sampler,
  output logic [SLOTS-1:0][ROW_W-1:0]           slot_row,
  output logic [SLOTS-1:0]                  slot_inject,
  output logic [SLOTS-1:0][WAY_W-1:0]       slot_inject_way,
  output logic [SLOTS-1:0]                  slot_inject_double,

  output logic                              empty,
  output logic                              last_enqueue_sampler
);

  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int INDEX_W = $clog2(SLOTS);

  logic               entry_clk;
  logic [COUNT_W-1:0] count;
  logic [1:0]         written;
  logic               any_waiting;
  logic [INDEX_W-1:0] head;
  logic [2:0]         written_after_issue;
  logic               drop;
  logic [COUNT_W-1:0] count_after_drop;
  logic [COUNT_W-1:0] count_next;
  logic [1:0]         written_next;
  logic [COUNT_W-1:0] waiting_next;
  logic               head_sampler;
  logic               sampler_first_valid;
  logic [INDEX_W-1:0] sampler_first_slot;
  logic               sampler_second_valid;
  logic [INDEX_W-1:0] sampler_second_slot;

  // Store entries in a shift register that moves on every enqueue
  sf_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (enqueue),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    slot_set[0] <= in_set;
    slot_primary[0] <= in_primary;
    slot_primary_word[0] <= in_primary_word;
    slot_scrub[0] <= in_scrub;
    slot_scrub_word[0] <= in_scrub_word;
    slot_poison[0] <= in_poison;
    slot_sampler[0] <= in_sampler;
    slot_row[0] <= in_row;
    slot_inject[0] <= in_inject;
    slot_inject_way[0] <= in_inject_way;
    slot_inject_double[0] <= in_inject_double;
    for (int index = 1; index < SLOTS; index++) begin
      slot_set[index] <= slot_set[index - 1];
      slot_primary[index] <= slot_primary[index - 1];
      slot_primary_word[index] <= slot_primary_word[index - 1];
      slot_scrub[index] <= slot_scrub[index - 1];
      slot_scrub_word[index] <= slot_scrub_word[index - 1];
      slot_poison[index] <= slot_poison[index - 1];
      slot_sampler[index] <= slot_sampler[index - 1];
      slot_row[index] <= slot_row[index - 1];
      slot_inject[index] <= slot_inject[index - 1];
      slot_inject_way[index] <= slot_inject_way[index - 1];
      slot_inject_double[index] <= slot_inject_double[index - 1];
    end
  end

  // Issue the head entry into a free slot
  assign write_valid = any_waiting && slot_free;

  // Keep the two newest written entries for forwarding. A lookup reads the
  // sampler two edges after the tags, so a written entry must stay visible that long.
  assign written_after_issue = {1'b0, written} + {2'b00, write_valid};
  assign drop = written_after_issue == 3'd3;
  assign count_after_drop = count - COUNT_W'(drop);

  assign count_next = count_after_drop + COUNT_W'(enqueue);
  assign written_next = drop ? 2'd2 : written_after_issue[1:0];
  assign waiting_next = count_next - COUNT_W'(written_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      written <= '0;
      any_waiting <= 1'b0;
      last_enqueue_sampler <= 1'b0;
    end else begin
      count <= count_next;
      any_waiting <= waiting_next != '0;
      written <= written_next;
      last_enqueue_sampler <= enqueue & in_sampler;
    end
  end

  // Register the head slot so that the write path starts at a flop
  always_ff @(posedge clk) begin
    head <= (waiting_next == '0) ? '0 : INDEX_W'(waiting_next - COUNT_W'(1));
  end

  // Check the write slot contract
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(enqueue && (count_after_drop == COUNT_W'(SLOTS))));
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_alive
    assign slot_alive[index] = COUNT_W'(index) < count;
  end

  // Read the head entry for its tag write
  always_comb begin
    write_set = '0;
    write_primary = '0;
    write_primary_word = '0;
    write_scrub = '0;
    write_scrub_word = '0;
    write_poison = '0;
    write_inject = 1'b0;
    write_inject_way = '0;
    write_inject_double = 1'b0;
    head_sampler = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      if (head == INDEX_W'(index)) begin
        write_set = slot_set[index];
        write_primary = slot_primary[index];
        write_primary_word = slot_primary_word[index];
        write_scrub = slot_scrub[index];
        write_scrub_word = slot_scrub_word[index];
        write_poison = slot_poison[index];
        write_inject = slot_inject[index];
        write_inject_way = slot_inject_way[index];
        write_inject_double = slot_inject_double[index];
        head_sampler = slot_sampler[index];
      end
    end
  end

  // Follow the entry to its sampler write two edges later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampler_first_valid <= 1'b0;
      sampler_second_valid <= 1'b0;
    end else begin
      sampler_first_valid <= write_valid & head_sampler;
      sampler_second_valid <= sampler_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    sampler_first_slot <= head + INDEX_W'(enqueue);
    sampler_second_slot <= sampler_first_slot + INDEX_W'(enqueue);
  end

  assign sampler_write_valid = sampler_second_valid;

  always_comb begin
    sampler_write_address = '0;
    sampler_write_row = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (sampler_second_slot == INDEX_W'(index)) begin
        sampler_write_address = slot_set[index][SET_W-1:2];
        sampler_write_row = slot_row[index];
      end
    end
  end

  assign empty = !any_waiting && !sampler_first_valid && !sampler_second_valid;

endmodule
