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
  output logic [WAYS-1:0]                   write_poison,
  output logic                              write_inject,
  output logic [WAY_W-1:0]                  write_inject_way,
  output logic                              write_inject_double,

  // Sampler row write, two edges after its tag write
  output logic                              sampler_write_valid,
  output logic [5:0]                        sampler_write_address,
  output logic [ROW_W-1:0]                      sampler_write_row,

  // Scrub store slots of the entry queued at this edge and of the head
  output logic [SCRUB_INDEX_W-1:0]          push_index,
  output logic [SCRUB_INDEX_W-1:0]          pop_index,

  // Every stored entry, newest at slot 0
  output logic [SLOTS-1:0]                  slot_alive,
  output logic [SLOTS-1:0][SET_W-1:0]       slot_set,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_primary,
  output logic [SLOTS-1:0][ENTRY_W-1:0]     slot_primary_word,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_scrub,
  output logic [SLOTS-1:0][WAYS-1:0]        slot_poison,
  output logic [SLOTS-1:0]                  slot_sampler,
  output logic [SLOTS-1:0][ROW_W-1:0]           slot_row,
  output logic [SLOTS-1:0]                  slot_inject,
  output logic [SLOTS-1:0][WAY_W-1:0]       slot_inject_way,
  output logic [SLOTS-1:0]                  slot_inject_double,

  // Primary entries, with the two last pushed out of the queue
  output logic [SLOTS+1:0][ENTRY_W-1:0]     stage_entry,

  output logic                              empty,
  output logic                              last_enqueue_sampler
);

  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int INDEX_W = $clog2(SLOTS);

  logic                               entry_clk;
  logic [COUNT_W-1:0]                 count;
  logic [1:0]                         written_cycles;
  logic                               any_waiting;
  logic [INDEX_W-1:0]                 head;
  logic                               drop;
  logic [COUNT_W-1:0]                 count_after_drop;
  logic [COUNT_W-1:0]                 count_next;
  logic [1:0]                         written_next;
  logic [COUNT_W-1:0]                 waiting_now;
  logic [INDEX_W-1:0]                 head_idle;
  logic [INDEX_W-1:0]                 head_after_push;
  logic                               sampler_clk;
  logic [ROW_W-1:0]                   sampler_row;
  logic [5:0]                         sampler_address;
  logic                               head_sampler;
  logic                               sampler_first_valid;
  logic [INDEX_W-1:0]                 sampler_first_slot;
  logic                               sampler_second_valid;
  logic [INDEX_W-1:0]                 older;
  logic                               load_older;
  logic                               load_new;
  logic                               write_clk;
  logic [SET_W-1:0]                   next_set;
  logic [WAYS-1:0]                    next_primary;
  logic [ENTRY_W-1:0]                 next_primary_word;
  logic [WAYS-1:0]                    next_scrub;
  logic [WAYS-1:0]                    next_poison;
  logic                               next_inject;
  logic [WAY_W-1:0]                   next_inject_way;
  logic                               next_inject_double;
  logic                               next_sampler;
  logic [1:0][ENTRY_W-1:0]            shadow_entry;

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
      slot_poison[index] <= slot_poison[index - 1];
      slot_sampler[index] <= slot_sampler[index - 1];
      slot_row[index] <= slot_row[index - 1];
      slot_inject[index] <= slot_inject[index - 1];
      slot_inject_way[index] <= slot_inject_way[index - 1];
      slot_inject_double[index] <= slot_inject_double[index - 1];
    end
    shadow_entry[0] <= slot_primary_word[SLOTS-1];
    shadow_entry[1] <= shadow_entry[0];
  end

  // Keep the entries pushed out of the last slot for two more pushes. A
  // lookup that found a written entry in the history reads it up to two
  // edges later, and a push may move it out of the queue meanwhile.
  for (genvar index = 0; index < SLOTS; index++) begin : g_stage
    assign stage_entry[index] = slot_primary_word[index];
  end

  assign stage_entry[SLOTS] = shadow_entry[0];
  assign stage_entry[SLOTS+1] = shadow_entry[1];

  // Issue the head entry into a free slot
  assign write_valid = any_waiting && slot_free;

  // Keep each written entry for the two cycles after its macro write, then
  // drop it. A lookup that read the tags before the write finds it there
  // until the lookup's sampler row is forwarded, two edges after its tag
  // read. A lookup that read the tags after the write must see the stored
  // word and any error struck into it since, so it gets nothing from here.
  assign drop = written_cycles[1];
  assign count_after_drop = count - COUNT_W'(drop);

  assign written_next = {1'b0, written_cycles[0]} + {1'b0, write_valid};
  assign waiting_now = count_after_drop - COUNT_W'(written_next);

  // Work out the next count and head for both values of a late enqueue
  assign count_next = enqueue ? count_after_drop + COUNT_W'(1) : count_after_drop;
  assign head_idle = (waiting_now == '0) ? '0 : INDEX_W'(waiting_now - COUNT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      written_cycles <= '0;
      any_waiting <= 1'b0;
      last_enqueue_sampler <= 1'b0;
    end else begin
      count <= count_next;
      any_waiting <= enqueue || (waiting_now != '0);
      written_cycles <= {written_cycles[0], write_valid};
      last_enqueue_sampler <= enqueue & in_sampler;
    end
  end

  // Register the head slot so that the write path starts at a flop
  always_ff @(posedge clk) begin
    head <= enqueue ? INDEX_W'(waiting_now) : head_idle;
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

  // Check the write slot contract
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && !test_mode) begin
      assert (!(enqueue && (count_after_drop == COUNT_W'(SLOTS))));
      assert (!(enqueue && (waiting_now >= COUNT_W'(SCRUB_DEPTH))));
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_alive
    assign slot_alive[index] = COUNT_W'(index) < count;
  end

  // Hold the entry to write next in a register, so that the macros' write
  // data does not wait for a slot to be selected. It is the next older
  // waiting entry once the head is written, or the new entry when nothing
  // else waits.
  assign older = head - INDEX_W'(1);
  assign load_older = write_valid && (head != '0);
  assign load_new = enqueue && (write_valid ? (head == '0) : !any_waiting);

  always_comb begin
    next_set = in_set;
    next_primary = in_primary;
    next_primary_word = in_primary_word;
    next_scrub = in_scrub;
    next_poison = in_poison;
    next_inject = in_inject;
    next_inject_way = in_inject_way;
    next_inject_double = in_inject_double;
    next_sampler = in_sampler;
    for (int index = 0; index < SLOTS; index++) begin
      if (load_older && (older == INDEX_W'(index))) begin
        next_set = slot_set[index];
        next_primary = slot_primary[index];
        next_primary_word = slot_primary_word[index];
        next_scrub = slot_scrub[index];
        next_poison = slot_poison[index];
        next_inject = slot_inject[index];
        next_inject_way = slot_inject_way[index];
        next_inject_double = slot_inject_double[index];
        next_sampler = slot_sampler[index];
      end
    end
  end

  sf_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (load_older || load_new),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= next_set;
    write_primary <= next_primary;
    write_primary_word <= next_primary_word;
    write_scrub <= next_scrub;
    write_poison <= next_poison;
    write_inject <= next_inject;
    write_inject_way <= next_inject_way;
    write_inject_double <= next_inject_double;
    head_sampler <= next_sampler;
  end

  // Number the entries into the ways' scrub stores. An entry keeps its
  // store slot until it is written, and the queue never holds more waiting
  // entries than the stores have slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= '0;
      pop_index <= '0;
    end else begin
      if (enqueue) begin
        push_index <= (push_index == SCRUB_INDEX_W'(SCRUB_DEPTH - 1)) ? '0 : push_index + SCRUB_INDEX_W'(1);
      end
      if (write_valid) begin
        pop_index <= (pop_index == SCRUB_INDEX_W'(SCRUB_DEPTH - 1)) ? '0 : pop_index + SCRUB_INDEX_W'(1);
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

  assign head_after_push = head + INDEX_W'(1);

  always_ff @(posedge clk) begin
    sampler_first_slot <= enqueue ? head_after_push : head;
  end

  // Hold the row and its address for the write, read from the slot a cycle
  // early so that the macro's write data comes straight from a register
  sf_clock_gate u_sampler_gate (
    .clk        (clk),
    .enable     (sampler_first_valid),
    .test_enable(scan_en),
    .gated_clk  (sampler_clk)
  );

  always_comb begin
    sampler_row = '0;
    sampler_address = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (sampler_first_slot == INDEX_W'(index)) begin
        sampler_row = slot_row[index];
        sampler_address = slot_set[index][SET_W-1:2];
      end
    end
  end

  always_ff @(posedge sampler_clk) begin
    sampler_write_row <= sampler_row;
    sampler_write_address <= sampler_address;
  end

  assign sampler_write_valid = sampler_second_valid;

  assign empty = !any_waiting && !sampler_first_valid && !sampler_second_valid;

endmodule
