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

  // Each bank's responses produced in earlier cycles that are still in each port, and departures
  input  logic [1:0][3:0][4:0] earlier_next,
  input  logic [1:0][3:0]      departed_bank,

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

  // Send straight from the input when the queue is empty and nothing earlier waits
  logic       credit_available;
  logic       send_head;
  logic       bypass;
  logic [1:0] bypass_index;

  always_comb begin
    bypass_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (in_valid[i]) begin
        bypass_index = 2'(i);
      end
    end
  end

  // Place every new entry behind the tail in bank order. An entry sent straight
  // from the input is written too and popped at once, so that no entry load waits for rsp_ready.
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

  // A new entry waits for every response its bank produced before it to leave either port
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

    logic [1:0] entry_bank;

    assign entry_bank = storage[k][ENTRY_W-1 -: 2];

    for (genvar p = 0; p < 2; p++) begin : g_port
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead_q[k][p] <= 5'd0;
        end else if (slot_load[k]) begin
          ahead_q[k][p] <= earlier_next[p][slot_source[k]];
        end else if (departed_bank[p][entry_bank] && (ahead_q[k][p] != 5'd0)) begin
          ahead_q[k][p] <= ahead_q[k][p] - 5'd1;
        end
      end
    end
  end

  // Send the head when a credit is available and its responses have left
  logic [3:0]  credits_q;
  logic        credit_q;
  logic        send;
  logic [1:0]  send_bank;
  logic [7:0]  send_set;
  logic [29:0] send_tag;
  logic [15:0] send_presence;
  logic [1:0]  send_reason;

  assign credit_available = (credits_q != 4'd0);
  assign send_head = (count_q != 5'd0) && (ahead_q[head_q] == '0) && credit_available;
  assign bypass = (count_q == 5'd0) && (in_valid != 4'd0) && credit_available &&
                  (earlier_next[0][bypass_index] == 5'd0) && (earlier_next[1][bypass_index] == 5'd0);
  assign send = send_head || bypass;
  assign moved = send;

  always_comb begin
    if (send_head) begin
      {send_bank, send_set, send_tag, send_presence, send_reason} = storage[head_q];
    end else begin
      {send_bank, send_set, send_tag, send_presence, send_reason} = in_entry[bypass_index];
    end
  end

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
    fold = send_bank;
    for (int i = 0; i < 4; i++) begin
      fold = fold ^ send_set[2*i +: 2];
    end
    for (int i = 0; i < 15; i++) begin
      fold = fold ^ send_tag[2*i +: 2];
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
    bi_addr <= {6'd0, fold, send_tag, send_set};
    bi_presence <= send_presence;
    bi_reason <= send_reason;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      bi_valid <= 1'b0;
    end else begin
      bi_valid <= send;
    end
  end

  // Count credits
  logic       sent_valid;
  logic [1:0] sent_bank;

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
  sf_slice_fifo #(
    .WIDTH(2),
    .DEPTH(CREDITS)
  ) u_sent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (send),
    .push_data (send_bank),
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
      assert ((count_q + 5'(pushed)) <= 5'(DEPTH)) else $error("back-invalidation queue overflow");
      assert (!(credit_q && !sent_valid)) else $error("credit returned with no back-invalidation outstanding");
    end
  end

endmodule
