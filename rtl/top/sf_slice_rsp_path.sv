// Response queue and output register for one port

module sf_slice_rsp_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_en,

  // Responses in order: banks 0 to 3, then the local response
  input  logic [4:0]       in_valid,
  input  logic [4:0][63:0] in_data,

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic             rsp_hit,
  output logic [15:0]      rsp_presence,
  output logic [15:0]      rsp_snoop,
  output logic [22:0]      rsp_txn,
  output logic [7:0]       rsp_status,

  output logic             moved,
  output logic [3:0]       departed_bank,
  output logic [3:0][4:0]  earlier_next
);

  localparam int DEPTH = sf_pkg::RSP_QUEUE_DEPTH;

  logic [3:0]            head_q;
  logic [3:0]            tail_q;
  logic [4:0]            count_q;
  logic [DEPTH-1:0][66:0] storage;
  logic                  out_valid_q;
  logic [63:0]           out_data_q;
  logic [2:0]            out_source_q;

  // Load the output register from the queue, or straight from the first input
  logic       out_free;
  logic       departed;
  logic       take_queue;
  logic       take_input;
  logic [2:0] bypass_index;

  assign out_free = !out_valid_q || rsp_ready;
  assign take_queue = out_free && (count_q != 5'd0);
  assign take_input = out_free && (count_q == 5'd0) && (in_valid != 5'd0);
  assign moved = take_queue || take_input;
  assign departed = out_valid_q && rsp_ready;

  always_comb begin
    bypass_index = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (in_valid[i]) begin
        bypass_index = 3'(i);
      end
    end
  end

  // Place every input behind the tail. An input sent straight to the output
  // register is written too and popped at once, so that no entry load waits for rsp_ready.
  logic [DEPTH-1:0]      slot_load;
  logic [DEPTH-1:0][2:0] slot_source;
  logic [2:0]            pushed;
  logic [4:0]            slot;

  always_comb begin
    slot_load = '0;
    slot_source = '0;
    pushed = 3'd0;
    slot = 5'd0;
    for (int i = 0; i < 5; i++) begin
      if (in_valid[i]) begin
        slot = {1'b0, tail_q} + 5'(pushed);
        if (slot >= 5'(DEPTH)) begin
          slot = slot - 5'(DEPTH);
        end
        slot_load[slot[3:0]] = 1'b1;
        slot_source[slot[3:0]] = 3'(i);
        pushed = pushed + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [66:0] stored_q;

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= {slot_source[k], in_data[slot_source[k]]};
    end

    assign storage[k] = stored_q;
  end

  // Advance the pointers
  logic [4:0] tail_sum;
  logic [4:0] count_next;

  assign tail_sum = {1'b0, tail_q} + 5'(pushed);
  assign count_next = count_q + 5'(pushed) - 5'(moved);

  // Count each bank's responses in the queue and the output register
  logic [3:0][4:0] bank_count_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      departed_bank[b] = departed && (out_source_q == 3'(b));
      earlier_next[b] = bank_count_q[b] - 5'(departed_bank[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      bank_count_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_count_q[b] <= earlier_next[b] + 5'(in_valid[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (moved) begin
        head_q <= (head_q == 4'(DEPTH - 1)) ? 4'd0 : head_q + 4'd1;
      end
      tail_q <= (tail_sum >= 5'(DEPTH)) ? 4'(tail_sum - 5'(DEPTH)) : tail_sum[3:0];
      count_q <= count_next;
    end
  end

  // Output register
  logic out_clk;

  sf_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (moved),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_source_q, out_data_q} <= take_queue ? storage[head_q] : {bypass_index, in_data[bypass_index]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= moved;
    end
  end

  assign rsp_valid = out_valid_q;
  assign {rsp_hit, rsp_presence, rsp_snoop, rsp_txn, rsp_status} = out_data_q;

  // Check the queue limit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 5'(DEPTH)) else $error("response queue overflow");
    end
  end

endmodule
