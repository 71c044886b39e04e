// Predictor training lane

module sf_pred_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,

  // Row updates of one cycle, in event order
  input  logic [3:0]        push_valid,
  input  logic [3:0][6:0]   push_row,
  input  logic [3:0][3:0]   push_member,
  input  logic [3:0][3:0]   event_slot,
  input  logic [3:0]        event_up,

  // Read ports that lookups leave free this cycle
  input  logic              port_free0,
  input  logic              port_free1,
  output logic              read0,
  output logic              read1,
  output logic [6:0]        read_row,
  input  logic [63:0]       read_data0,
  input  logic [63:0]       read_data1,

  // Write to both copies of this half
  output logic              write_valid,
  output logic [6:0]        write_row,
  output logic [63:0]       write_data,
  output logic [63:0]       write_mask,

  output logic              busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [6:0]      row;
    logic [3:0]      member;
    logic [3:0][3:0] slot;
    logic [3:0]      up;
  } update_t;

  // Queue state
  update_t [DEPTH-1:0] entry_q;
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;

  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0][1:0] entry_source;
  logic [2:0]            accepted;
  logic                  issue;
  update_t               head;

  // Place accepted updates behind the tail, in event order
  logic [3:0][1:0] push_rank;
  logic [3:0]      push_accept;
  logic [3:0]      room;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = (count_q < 3'(DEPTH - k));
    end
    for (int i = 0; i < 4; i++) begin
      push_rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        push_rank[i] = push_rank[i] + 2'(push_valid[j]);
      end
      push_accept[i] = push_valid[i] && room[push_rank[i]];
    end
  end

  always_comb begin
    entry_load = '0;
    entry_source = '0;
    accepted = 3'd0;
    for (int i = 0; i < 4; i++) begin
      accepted = accepted + 3'(push_accept[i]);
      if (push_accept[i]) begin
        entry_load[tail_q + push_rank[i]] = 1'b1;
        entry_source[tail_q + push_rank[i]] = 2'(i);
      end
    end
  end

  // Store queue entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic    entry_clk;
    update_t entry_next;
    update_t stored_q;

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_comb begin
      entry_next.row = push_row[entry_source[k]];
      entry_next.member = push_member[entry_source[k]];
      entry_next.slot = event_slot;
      entry_next.up = event_up;
    end

    always_ff @(posedge entry_clk) begin
      stored_q <= entry_next;
    end

    assign entry_q[k] = stored_q;
  end

  // Issue the head on a free read port
  assign head = entry_q[head_q];
  assign issue = (count_q != 3'd0) && (port_free0 || port_free1) && !flush;
  assign read0 = issue && port_free0;
  assign read1 = issue && !port_free0;
  assign read_row = head.row;

  // Update queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      head_q <= head_q + 2'(issue);
      tail_q <= tail_q + accepted[1:0];
      count_q <= count_q - 3'(issue) + accepted;
    end
  end

  // Find the first event of each counter in the head update
  logic [3:0] head_first;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head_first[j] = head.member[j];
      for (int k = 0; k < j; k++) begin
        if (head.member[k] && (head.slot[k] == head.slot[j])) begin
          head_first[j] = 1'b0;
        end
      end
    end
  end

  // Tabulate each counter's result for every starting value
  logic [3:0][7:0][2:0] head_table;
  logic [2:0]           value;

  always_comb begin
    value = 3'd0;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 8; c++) begin
        value = 3'(c);
        for (int k = 0; k < 4; k++) begin
          if ((k >= j) && head.member[k] && (head.slot[k] == head.slot[j])) begin
            if (head.up[k]) begin
              value = (value == 3'd7) ? 3'd7 : value + 3'd1;
            end else begin
              value = (value == 3'd0) ? 3'd0 : value - 3'd1;
            end
          end
        end
        head_table[j][c] = value;
      end
    end
  end

  // Read stage
  logic                 t2_valid_q;
  logic                 t2_copy_q;
  logic [6:0]           t2_row_q;
  logic [3:0]           t2_first_q;
  logic [3:0][3:0]      t2_slot_q;
  logic [3:0][7:0][2:0] t2_table_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t2_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= issue;
    end
  end

  logic t2_clk;

  sf_clock_gate u_t2_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_copy_q <= read1;
    t2_row_q <= head.row;
    t2_first_q <= head_first;
    t2_slot_q <= head.slot;
    t2_table_q <= head_table;
  end

  // Write and forwarding stages
  logic        t3_valid_q;
  logic [6:0]  t3_row_q;
  logic [63:0] t3_data_q;
  logic [15:0] t3_slots_q;
  logic        t4_valid_q;
  logic [6:0]  t4_row_q;
  logic [63:0] t4_data_q;
  logic [15:0] t4_slots_q;

  // Take each counter from the newest copy of its row
  logic [63:0]      read_data;
  logic [15:0][2:0] current;
  logic             t3_same_row;
  logic             t4_same_row;

  assign read_data = t2_copy_q ? read_data1 : read_data0;
  assign t3_same_row = t3_valid_q && (t3_row_q == t2_row_q);
  assign t4_same_row = t4_valid_q && (t4_row_q == t2_row_q);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (t3_same_row && t3_slots_q[s]) begin
        current[s] = t3_data_q[4*s +: 3];
      end else if (t4_same_row && t4_slots_q[s]) begin
        current[s] = t4_data_q[4*s +: 3];
      end else begin
        current[s] = read_data[4*s +: 3];
      end
    end
  end

  // Apply the tables to the row
  logic [15:0]      slot_written;
  logic [15:0][2:0] updated;
  logic [7:0][2:0]  table_row;

  always_comb begin
    table_row = '0;
    for (int s = 0; s < 16; s++) begin
      table_row = '0;
      slot_written[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (t2_first_q[j] && (t2_slot_q[j] == 4'(s))) begin
          table_row = t2_table_q[j];
          slot_written[s] = 1'b1;
        end
      end
      updated[s] = table_row[current[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t3_valid_q <= 1'b0;
      t4_valid_q <= 1'b0;
    end else begin
      t3_valid_q <= t2_valid_q;
      t4_valid_q <= t3_valid_q;
    end
  end

  // Hold the write and its copy for forwarding
  logic t3_clk;
  logic t4_clk;

  sf_clock_gate u_t3_gate (
    .clk        (clk),
    .enable     (t2_valid_q),
    .test_enable(scan_en),
    .gated_clk  (t3_clk)
  );

  sf_clock_gate u_t4_gate (
    .clk        (clk),
    .enable     (t3_valid_q),
    .test_enable(scan_en),
    .gated_clk  (t4_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_row_q <= t2_row_q;
    t3_slots_q <= slot_written;
    for (int s = 0; s < 16; s++) begin
      t3_data_q[4*s +: 4] <= {1'b0, updated[s]};
    end
  end

  always_ff @(posedge t4_clk) begin
    t4_row_q <= t3_row_q;
    t4_data_q <= t3_data_q;
    t4_slots_q <= t3_slots_q;
  end

  // Drive the write port
  assign write_valid = t3_valid_q;
  assign write_row = t3_row_q;
  assign write_data = t3_data_q;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      write_mask[4*s +: 4] = {4{t3_slots_q[s]}};
    end
  end

  assign busy = (count_q != 3'd0) || t2_valid_q || t3_valid_q;

endmodule
