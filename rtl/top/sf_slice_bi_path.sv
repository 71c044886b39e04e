// Back-invalidation queue, credits and victim release

module sf_slice_bi_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_en,

  // Back-invalidations returned by banks 0 to 3
  input  logic [3:0]       in_valid,
  input  logic [3:0][7:0]  in_set,
  input  logic [3:0][29:0] in_tag,
  input  logic [3:0][15:0] in_presence,
  input  logic [3:0][1:0]  in_reason,

  // Responses still ahead on each port, and departures
  input  logic [1:0][4:0]  outstanding_next,
  input  logic [1:0]       departed,

  output logic             bi_valid,
  output logic [45:0]      bi_addr,
  output logic [15:0]      bi_presence,
  output logic [1:0]       bi_reason,
  input  logic             bi_credit,

  output logic             moved,
  output logic [3:0]       bi_release
);

  localparam int DEPTH = sf_pkg::BI_QUEUE_DEPTH;
  localparam int CREDITS = sf_pkg::BI_CREDITS;

  // Entry: bank, set, tag, presence, reason
  localparam int ENTRY_W = 2 + 8 + 30 + 16 + 2;

  logic [3:0]                   head_q;
  logic [3:0]                   tail_q;
  logic [4:0]                   count_q;
  logic [DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [DEPTH-1:0][1:0][4:0]   ahead_q;

  logic [3:0][ENTRY_W-1:0] in_entry;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      in_entry[b] = {2'(b), in_set[b], in_tag[b], in_presence[b], in_reason[b]};
    end
  end

  // Place new entries behind the tail in bank order
  logic [DEPTH-1:0]      slot_load;
  logic [DEPTH-1:0][1:0] slot_source;
  logic [2:0]            pushed;
  logic [4:0]            slot;

  always_comb begin
    slot_load = '0;
    slot_source = '0;
    pushed = 3'd0;
    slot = 5'd0;
    for (int i = 0; i < 4; i++) begin
      if (in_valid[i]) begin
        slot = {1'b0, tail_q} + 5'(pushed);
        if (slot >= 5'(DEPTH)) begin
          slot = slot - 5'(DEPTH);
        end
        slot_load[slot[3:0]] = 1'b1;
        slot_source[slot[3:0]] = 2'(i);
        pushed = pushed + 3'd1;
      end
    end
  end

  // A new entry waits for every response now queued on either port to leave
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored_q;

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= in_entry[slot_source[k]];
    end

    assign storage[k] = stored_q;

    for (genvar p = 0; p < 2; p++) begin : g_port
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead_q[k][p] <= 5'd0;
        end else if (slot_load[k]) begin
          ahead_q[k][p] <= outstanding_next[p];
        end else if (departed[p] && (ahead_q[k][p] != 5'd0)) begin
          ahead_q[k][p] <= ahead_q[k][p] - 5'd1;
        end
      end
    end
  end

  // Send the head when a credit is available and its responses have left
  logic [3:0] credits_q;
  logic       credit_q;
  logic       send;
  logic [1:0] head_bank;
  logic [7:0] head_set;
  logic [29:0] head_tag;
  logic [15:0] head_presence;
  logic [1:0] head_reason;

  assign {head_bank, head_set, head_tag, head_presence, head_reason} = storage[head_q];
  assign send = (count_q != 5'd0) && (ahead_q[head_q] == '0) && (credits_q != 4'd0);
  assign moved = send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (send) begin
        head_q <= (head_q == 4'(DEPTH - 1)) ? 4'd0 : head_q + 4'd1;
      end
      tail_q <= (({1'b0, tail_q} + 5'(pushed)) >= 5'(DEPTH)) ? 4'({1'b0, tail_q} + 5'(pushed) - 5'(DEPTH)) : 4'(tail_q + 4'(pushed));
      count_q <= count_q + 5'(pushed) - 5'(send);
    end
  end

  // Rebuild the line address from bank, set and tag
  logic [1:0] fold;

  always_comb begin
    fold = head_bank;
    for (int i = 0; i < 4; i++) begin
      fold = fold ^ head_set[2*i +: 2];
    end
    for (int i = 0; i < 15; i++) begin
      fold = fold ^ head_tag[2*i +: 2];
    end
  end

  // Output register
  logic out_clk;

  sf_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bi_addr <= {6'd0, fold, head_tag, head_set};
    bi_presence <= head_presence;
    bi_reason <= head_reason;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      bi_valid <= 1'b0;
    end else begin
      bi_valid <= send;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 4'(CREDITS);
    end else begin
      credit_q <= bi_credit;
      credits_q <= credits_q - 4'(send) + 4'(credit_q && sent_valid);
    end
  end

  // Release the victim of the oldest unreturned credit
  logic       sent_valid;
  logic [1:0] sent_bank;

  sf_slice_fifo #(
    .WIDTH(2),
    .DEPTH(CREDITS)
  ) u_sent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (send),
    .push_data (head_bank),
    .pop       (credit_q && sent_valid),
    .head_valid(sent_valid),
    .head_data (sent_bank)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bi_release <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bi_release[b] <= credit_q && sent_valid && (sent_bank == 2'(b));
      end
    end
  end

  // Check the queue and credit limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((count_q + 5'(pushed)) <= 5'(DEPTH) + 5'(send)) else $error("back-invalidation queue overflow");
      assert (!(credit_q && !sent_valid)) else $error("credit returned with no back-invalidation outstanding");
    end
  end

endmodule
