// Slice testbench

`timescale 1ns/1ps

module sf_slice_tb;
  import sf_pkg::*;
  import sf_slice_model_pkg::*;

  // Clock from the period plusarg
  logic clk;
  real  period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Slice ports
  logic        rst_n;
  logic        req_valid [2];
  logic        req_ready [2];
  logic [45:0] req_addr [2];
  logic [3:0]  req_opcode [2];
  logic [6:0]  req_core [2];
  logic [22:0] req_txn [2];
  logic        rsp_valid [2];
  logic        rsp_ready [2];
  logic        rsp_hit [2];
  logic [15:0] rsp_presence [2];
  logic [15:0] rsp_snoop [2];
  logic [22:0] rsp_txn [2];
  logic [7:0]  rsp_status [2];
  logic        bi_valid;
  logic [45:0] bi_addr;
  logic [15:0] bi_presence;
  logic [1:0]  bi_reason;
  logic        bi_credit;
  logic        scan_en;
  logic        test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  sf_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_addr    (req_addr[0]),
    .req0_opcode  (req_opcode[0]),
    .req0_core    (req_core[0]),
    .req0_txn     (req_txn[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_addr    (req_addr[1]),
    .req1_opcode  (req_opcode[1]),
    .req1_core    (req_core[1]),
    .req1_txn     (req_txn[1]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_ready   (rsp_ready[0]),
    .rsp0_hit     (rsp_hit[0]),
    .rsp0_presence(rsp_presence[0]),
    .rsp0_snoop   (rsp_snoop[0]),
    .rsp0_txn     (rsp_txn[0]),
    .rsp0_status  (rsp_status[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_ready   (rsp_ready[1]),
    .rsp1_hit     (rsp_hit[1]),
    .rsp1_presence(rsp_presence[1]),
    .rsp1_snoop   (rsp_snoop[1]),
    .rsp1_txn     (rsp_txn[1]),
    .rsp1_status  (rsp_status[1]),
    .bi_valid     (bi_valid),
    .bi_addr      (bi_addr),
    .bi_presence  (bi_presence),
    .bi_reason    (bi_reason),
    .bi_credit    (bi_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "tb/sf_slice_tb_state.svh"
  `include "tb/sf_slice_tb_cores.svh"
  `include "tb/sf_slice_tb_check.svh"
  `include "tb/sf_slice_tb_drive.svh"
  `include "tb/sf_slice_tb_runs.svh"
  `include "tb/sf_slice_tb_cases.svh"

  // Outputs must stay quiet while the slice is in reset or initializing
  function automatic void check_quiet(string phase);
    if (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0) begin
      fail($sformatf("request port ready during %s", phase));
    end
    if (rsp_valid[0] !== 1'b0 || rsp_valid[1] !== 1'b0) begin
      fail($sformatf("response valid during %s", phase));
    end
    if (bi_valid !== 1'b0) begin
      fail($sformatf("back-invalidation valid during %s", phase));
    end
  endfunction

  // Outputs that are high or unknown, for the reset monitor
  function automatic string high_outputs();
    string text;
    text = "";
    for (int p = 0; p < 2; p++) begin
      if (req_ready[p] !== 1'b0) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("req%0d_ready %b", p, req_ready[p])};
      end
      if (rsp_valid[p] !== 1'b0) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("rsp%0d_valid %b", p, rsp_valid[p])};
      end
    end
    if (bi_valid !== 1'b0) begin
      text = {text, (text == "") ? "" : ", ", $sformatf("bi_valid %b", bi_valid)};
    end
    return text;
  endfunction

  // Ready and every valid are low in each cycle with rst_n low from the second
  // one. The first keeps the values registered before it.
  function automatic void watch_reset_outputs();
    string high;
    if (reset_edges > 1) begin
      high = high_outputs();
      if (high != "") begin
        fail($sformatf("%s in cycle %0d with rst_n low", high, reset_edges));
      end
      return;
    end

    // Count resets whose first cycle meets READ_SHARED on both request ports,
    // and the requests that transfer at the edge that ends it
    reset_count++;
    if (req_valid[0] === 1'b1 && req_valid[1] === 1'b1 && req_opcode[0] == OP_READ_SHARED &&
        req_opcode[1] == OP_READ_SHARED) begin
      reset_offer_count++;
    end
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        first_cycle_taken++;
      end
    end
  endfunction

  // Watch the response ports
  function automatic void watch_responses();
    int unsigned txn;
    for (int p = 0; p < 2; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        txn = int'(rsp_txn[p]);
        if (rsp_holding[p]) begin
          if (rsp_txn[p] != rsp_held_txn[p] || rsp_hit[p] != rsp_held_hit[p] ||
              rsp_presence[p] != rsp_held_presence[p] || rsp_snoop[p] != rsp_held_snoop[p] ||
              rsp_status[p] != rsp_held_status[p]) begin
            fail($sformatf("response on port %0d changed before it was taken", p));
          end
        end else if (pending.exists(txn)) begin
          if (pending[txn].first_seen < 0) begin
            pending[txn].first_seen = cycle;
          end
        end
        if (rsp_ready[p]) begin
          complete_response(p);
          rsp_holding[p] = 1'b0;
        end else begin
          rsp_holding[p] = 1'b1;
          rsp_held_txn[p] = rsp_txn[p];
          rsp_held_hit[p] = rsp_hit[p];
          rsp_held_presence[p] = rsp_presence[p];
          rsp_held_snoop[p] = rsp_snoop[p];
          rsp_held_status[p] = rsp_status[p];
        end
      end else begin
        if (rsp_holding[p]) begin
          fail($sformatf("response on port %0d withdrawn before it was taken", p));
        end
        rsp_holding[p] = 1'b0;
      end
    end
  endfunction

  // Everything the bench does at one clock edge
  task automatic clock_edge();
    cycle++;
    accepted_this_cycle = 0;

    // Reset: drop all traffic at its first edge, then expect quiet outputs
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        clear_traffic();
      end
      reset_edges++;
      watch_reset_outputs();
      if (reset_edges > RESET_GRACE) begin
        check_quiet("reset");
      end
      drive_inputs();
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      init_wait = 1'b1;
      init_start = cycle;
      port_open[0] = 1'b0;
      port_open[1] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (!port_open[p] && req_ready[p] === 1'b1) begin
        port_open[p] = 1'b1;
        port_open_cycle[p] = cycle;
      end
    end

    // Initialization: quiet until the ports open
    if (init_wait) begin
      if (req_ready[0] === 1'b1 || req_ready[1] === 1'b1) begin
        init_wait = 1'b0;
        first_ready_cycle = cycle;
        $display("[%s] cycle %0d: ports open %0d cycles after reset", test_name, cycle, cycle - init_start);
      end else begin
        check_quiet("initialization");
        if (cycle - init_start > INIT_LIMIT) begin
          fail($sformatf("ports still closed %0d cycles after reset", INIT_LIMIT));
          $finish;
        end
      end
    end

    // Handshakes, port 0 first so a packet is ordered ahead of port 1
    for (int p = 0; p < 2; p++) begin
      if (offer_valid[p] && req_ready[p] === 1'b1) begin
        accept_request(p);
      end
    end
    watch_responses();
    if (bi_valid === 1'b1) begin
      receive_bi();
    end
    if (credit_driven) begin
      return_credit();
    end

    // Progress and watchdogs
    if (cycle - last_progress >= 2000) begin
      last_progress = cycle;
      $display("[%s] cycle %0d: accepted %0d, responses %0d, back-invalidations %0d, outstanding %0d", test_name,
               cycle, accepted_count, response_count, bi_count, outstanding_count());
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
    if (!credit_hold && cycle - last_response_cycle > STALL_LIMIT && outstanding_count() > 0) begin
      fail($sformatf("watchdog: no response for %0d cycles with requests outstanding", STALL_LIMIT));
      foreach (pending[txn]) begin
        if (pending[txn].accept_cycle >= 0) begin
          $display("[%s] unanswered: %s", test_name, describe(pending[txn]));
        end
      end
      $finish;
    end

    choose_offers();
    drive_inputs();
  endtask

  always @(posedge clk) begin
    clock_edge();
    -> tick_done;
  end

  // Run selection and verdict
  initial begin
    clear_bench();
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bi_credit = 1'b0;
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_opcode[p] = '0;
      req_core[p] = '0;
      req_txn[p] = '0;
      rsp_ready[p] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(random32());
    model = new();
    traffic_defaults();
    $display("[%s] seed %0d, period %0.3f ns", test_name, seed, period_ns);

    run_selected();

    if (error_count == 0) begin
      $display("[%s] done at cycle %0d: accepted %0d, responses %0d (%0d against the model), back-invalidations %0d (%0d against the model)",
               test_name, cycle, accepted_count, response_count, exact_count, bi_count, matched_bi_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: [%s] %0d failures", test_name, error_count);
    end
    $finish;
  end

endmodule
