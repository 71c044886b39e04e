// Launch and return registers for one bank

module sf_slice_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        live,

  // Request chosen by the arbiter
  input  logic        issue,
  input  logic        issue_port,
  input  logic [2:0]  issue_op,
  input  logic        issue_allocating,
  input  logic [3:0]  issue_cluster,
  input  logic [7:0]  issue_set,
  input  logic [29:0] issue_tag,
  input  logic [11:0] issue_sig,
  input  logic [22:0] issue_txn,
  input  logic [1:0]  issue_age,
  input  logic [1:0]  issue_rrpv,
  input  logic [1:0]  port0_rrpv,
  input  logic [1:0]  port1_rrpv,
  output logic        issue_block,
  output logic        victim_room,
  output logic        inflight_empty,

  // Bank request pins
  output logic        req_valid,
  output logic [2:0]  req_op,
  output logic [3:0]  req_cluster,
  output logic [7:0]  req_set,
  output logic [29:0] req_tag,
  output logic [11:0] req_sig,
  input  logic        req_write_due,
  output logic [1:0]  pred_rrpv,

  // Bank result pins
  input  logic        rsp_valid,
  input  logic        rsp_hit,
  input  logic [15:0] rsp_presence,
  input  logic [15:0] rsp_snoop,
  input  logic [7:0]  rsp_status,
  input  logic        bi_valid,
  input  logic [7:0]  bi_set,
  input  logic [29:0] bi_tag,
  input  logic [15:0] bi_presence,
  input  logic [1:0]  bi_reason,
  input  logic        bi_release,
  input  logic        trn_valid,
  input  logic [11:0] trn_sig,
  input  logic        trn_up,
  input  logic [15:0] cfg_err_corrected,
  input  logic [15:0] cfg_err_uncorrectable,
  input  logic        cfg_init_done,
  input  logic        cfg_idle,

  // Returned result, one cycle after the bank's output
  output logic        ret_valid,
  output logic        ret_port,
  output logic [22:0] ret_txn,
  output logic        ret_allocating,
  output logic        ret_hit,
  output logic [15:0] ret_presence,
  output logic [15:0] ret_snoop,
  output logic [7:0]  ret_status,
  output logic        ret_bi_valid,
  output logic [7:0]  ret_bi_set,
  output logic [29:0] ret_bi_tag,
  output logic [15:0] ret_bi_presence,
  output logic [1:0]  ret_bi_reason,
  output logic        ret_trn_valid,
  output logic [11:0] ret_trn_sig,
  output logic        ret_trn_up,

  output logic [15:0] err_corrected,
  output logic [15:0] err_uncorrectable,
  output logic        init_done,
  output logic        idle
);

  // Launch register
  logic launch_clk;

  sf_clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    req_op <= issue_op;
    req_cluster <= issue_cluster;
    req_set <= issue_set;
    req_tag <= issue_tag;
    req_sig <= issue_sig;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  // Send the insertion value one cycle behind its request.
  // A request issued in the cycle after its push gets its prediction one cycle later.
  logic       rrpv_late_q;
  logic       rrpv_port_q;
  logic [1:0] rrpv_hold_q;
  logic [1:0] issue_port_rrpv;

  assign issue_port_rrpv = issue_port ? port1_rrpv : port0_rrpv;

  always_ff @(posedge clk) begin
    if (issue) begin
      rrpv_late_q <= (issue_age == 2'd0);
      rrpv_port_q <= issue_port;
      rrpv_hold_q <= (issue_age == 2'd1) ? issue_port_rrpv : issue_rrpv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_rrpv <= 2'd3;
    end else if (req_valid) begin
      if (rrpv_late_q) begin
        pred_rrpv <= rrpv_port_q ? port1_rrpv : port0_rrpv;
      end else begin
        pred_rrpv <= rrpv_hold_q;
      end
    end
  end

  // Leave an issue slot for every write the bank reports due
  logic       write_due_q;
  logic [3:0] owed_q;
  logic [4:0] owed_total;

  assign owed_total = {1'b0, owed_q} + 5'(write_due_q);
  assign issue_block = (owed_total != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due_q <= 1'b0;
      owed_q <= 4'd0;
    end else begin
      write_due_q <= req_write_due && live;
      owed_q <= issue_block ? 4'(owed_total - 5'd1) : 4'd0;
    end
  end

  // Remember port and transaction of each request in flight
  logic        inflight_valid;
  logic [24:0] inflight_head;

  sf_slice_fifo #(
    .WIDTH(25),
    .DEPTH(8)
  ) u_inflight (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({issue_port, issue_allocating, issue_txn}),
    .pop       (ret_valid),
    .head_valid(inflight_valid),
    .head_data (inflight_head)
  );

  assign inflight_empty = !inflight_valid;
  assign {ret_port, ret_allocating, ret_txn} = inflight_head;

  // Return register. Results are taken only once the slice is initialized, because
  // the bank leaves reset one cycle after the top and may still show an earlier result.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      ret_valid <= 1'b0;
      ret_bi_valid <= 1'b0;
      ret_trn_valid <= 1'b0;
    end else begin
      ret_valid <= rsp_valid;
      ret_bi_valid <= bi_valid;
      ret_trn_valid <= trn_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_hit <= rsp_hit;
    ret_presence <= rsp_presence;
    ret_snoop <= rsp_snoop;
    ret_status <= rsp_status;
    ret_bi_set <= bi_set;
    ret_bi_tag <= bi_tag;
    ret_bi_presence <= bi_presence;
    ret_bi_reason <= bi_reason;
    ret_trn_sig <= trn_sig;
    ret_trn_up <= trn_up;
  end

  // Register the bank's status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      init_done <= cfg_init_done;
      idle <= cfg_idle;
    end
  end

  always_ff @(posedge clk) begin
    err_corrected <= cfg_err_corrected;
    err_uncorrectable <= cfg_err_uncorrectable;
  end

  // Count victim reservations and victims held by the bank
  logic [3:0] victims_q;
  logic [3:0] victims_next;
  logic       victim_add;
  logic       victim_free;
  logic       victim_release;

  assign victim_add = issue && issue_allocating;
  assign victim_free = ret_valid && ret_allocating && !ret_bi_valid;
  assign victim_release = bi_release;
  assign victims_next = victims_q + 4'(victim_add) - 4'(victim_free) - 4'(victim_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victims_q <= 4'd0;
    end else begin
      victims_q <= victims_next;
    end
  end

  // Follow each request's allocating flag down the bank's fixed latency, so
  // that the flag is known in the cycle before its result returns
  localparam int RETURN_CYCLES = 7;

  logic [RETURN_CYCLES-1:0] allocating_pipe_q;
  logic                     free_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocating_pipe_q <= '0;
    end else begin
      allocating_pipe_q <= {allocating_pipe_q[RETURN_CYCLES-2:0], victim_add};
    end
  end

  assign free_next = live && rsp_valid && !bi_valid && allocating_pipe_q[RETURN_CYCLES-1];

  // Count a reservation whose result returns without a victim as free in that
  // cycle already, so that a reservation lasts the eight cycles from issue to
  // return and a bank can take an allocating request every cycle. The room is
  // a register, because it feeds every bank's arbiter across the strip.
  logic room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= (victims_next < 4'(sf_pkg::VICTIM_DEPTH)) || free_next;
    end
  end

  assign victim_room = room_q;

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

  // Check the bank's answers against the requests in flight
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(ret_valid && !inflight_valid)) else $error("bank answered with no request in flight");
      assert (!(ret_bi_valid && !(ret_valid && ret_allocating))) else $error("back-invalidation without an allocating request");
      assert (owed_total < 5'd15) else $error("owed write slots overflow");
      assert (room_q == ((victims_q < 4'(sf_pkg::VICTIM_DEPTH)) || victim_free))
        else $error("victim room register disagrees with the reservation count");
    end
  end

endmodule
