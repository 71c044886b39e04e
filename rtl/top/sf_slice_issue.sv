// Bank arbiters and slot reservations

module sf_slice_issue (
  input  logic            clk,
  input  logic            rst_n,

  // Queue heads, indexed [port][bank]
  input  logic [1:0][3:0] head_valid,
  input  logic [1:0][3:0] head_allocating,

  input  logic [3:0]      bank_block,
  input  logic [3:0]      victim_room,

  // Responses made outside the banks reserve their slot when they leave the port register
  input  logic [1:0]      local_reserve,
  input  logic [1:0]      response_moved,
  input  logic [3:0]      allocation_returned,
  input  logic            bi_moved,

  output logic [3:0]      grant,
  output logic [3:0]      grant_port,
  output logic [1:0][3:0] queue_pop,
  output logic [1:0][4:0] response_committed
);

  localparam int RSP_SLOTS = sf_pkg::RSP_QUEUE_DEPTH;
  localparam int BI_SLOTS = sf_pkg::BI_QUEUE_DEPTH;

  logic [1:0][4:0] response_reserved_q;
  logic [4:0]      bi_reserved_q;
  logic [3:0]      last_port_q;
  logic [1:0]      rotate_q;

  // Room for k more reservations this cycle. One response slot of every port
  // stays free for a local response from the port register in the next cycle.
  logic [1:0][4:1] response_room;
  logic [4:1]      bi_room;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 1; k <= 4; k++) begin
        response_room[p][k] = ({1'b0, response_reserved_q[p]} + 6'(local_reserve[p]) + 6'(k)) <= 6'(RSP_SLOTS - 1);
      end
    end
    for (int k = 1; k <= 4; k++) begin
      bi_room[k] = ({1'b0, bi_reserved_q} + 6'(k)) <= 6'(BI_SLOTS);
    end
  end

  // Pick a port per bank, alternating when both can go
  logic [1:0][3:0] candidate;
  logic [3:0]      want;
  logic [3:0]      want_port;
  logic [3:0]      want_allocating;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        candidate[p][b] = head_valid[p][b] && !bank_block[b] && response_room[p][1] &&
                          (!head_allocating[p][b] || (victim_room[b] && bi_room[1]));
      end
      want[b] = candidate[0][b] || candidate[1][b];
      if (candidate[0][b] && candidate[1][b]) begin
        want_port[b] = !last_port_q[b];
      end else begin
        want_port[b] = candidate[1][b];
      end
      want_allocating[b] = head_allocating[want_port[b]][b];
    end
  end

  // Share the slots among banks in rotating priority
  logic [3:0][2:0] ahead_same_port;
  logic [3:0][2:0] ahead_allocating;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ahead_same_port[b] = 3'd0;
      ahead_allocating[b] = 3'd0;
      for (int a = 0; a < 4; a++) begin
        if ((2'(a - int'(rotate_q)) < 2'(b - int'(rotate_q))) && want[a]) begin
          if (want_port[a] == want_port[b]) begin
            ahead_same_port[b] = ahead_same_port[b] + 3'd1;
          end
          if (want_allocating[a]) begin
            ahead_allocating[b] = ahead_allocating[b] + 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = want[b] && response_room[want_port[b]][ahead_same_port[b] + 3'd1] &&
                 (!want_allocating[b] || bi_room[ahead_allocating[b] + 3'd1]);
      grant_port[b] = want_port[b];
      queue_pop[0][b] = grant[b] && !want_port[b];
      queue_pop[1][b] = grant[b] && want_port[b];
    end
  end

  // Update the reservations
  logic [1:0][2:0] granted_per_port;
  logic [2:0]      granted_allocating;
  logic [2:0]      returned_allocating;
  logic [4:0]      bi_reserved_next;
  logic [1:0][4:0] response_reserved_next;

  always_comb begin
    granted_per_port = '0;
    granted_allocating = 3'd0;
    returned_allocating = 3'd0;
    for (int b = 0; b < 4; b++) begin
      granted_per_port[grant_port[b]] = granted_per_port[grant_port[b]] + 3'(grant[b]);
      granted_allocating = granted_allocating + 3'(grant[b] && want_allocating[b]);
      returned_allocating = returned_allocating + 3'(allocation_returned[b]);
    end
    for (int p = 0; p < 2; p++) begin
      response_committed[p] = response_reserved_q[p] + 5'(local_reserve[p]) + 5'(granted_per_port[p]);
      response_reserved_next[p] = response_committed[p] - 5'(response_moved[p]);
    end
    bi_reserved_next = bi_reserved_q + 5'(granted_allocating) - 5'(returned_allocating) - 5'(bi_moved);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_reserved_q <= '0;
      bi_reserved_q <= 5'd0;
      last_port_q <= 4'b0000;
      rotate_q <= 2'd0;
    end else begin
      response_reserved_q <= response_reserved_next;
      bi_reserved_q <= bi_reserved_next;
      rotate_q <= rotate_q + 2'd1;
      for (int b = 0; b < 4; b++) begin
        if (grant[b]) begin
          last_port_q[b] <= grant_port[b];
        end
      end
    end
  end

  // Check the reservation limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (response_reserved_q[0] <= 5'(RSP_SLOTS)) else $error("port 0 response reservations exceed the queue");
      assert (response_reserved_q[1] <= 5'(RSP_SLOTS)) else $error("port 1 response reservations exceed the queue");
      assert (bi_reserved_q <= 5'(BI_SLOTS)) else $error("back-invalidation reservations exceed the queue");
    end
  end

endmodule
