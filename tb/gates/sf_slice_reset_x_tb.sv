// Slice reset from unknown state

`timescale 1ns/1ps

module sf_slice_reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 2000;
  localparam int RESPONSE_LIMIT = 64;

  logic clk = 1'b0;
  logic idle_value = 1'bx;
  logic rst_n = 1'b0;
  logic req0_valid = 1'b0;
  logic [45:0] req0_addr;
  logic [3:0] req0_opcode;
  logic [6:0] req0_core;
  logic [22:0] req0_txn;
  logic req1_valid = 1'b0;
  logic [45:0] req1_addr;
  logic [3:0] req1_opcode;
  logic [6:0] req1_core;
  logic [22:0] req1_txn;
  logic rsp0_ready = 1'b1;
  logic rsp1_ready = 1'b1;
  logic bi_credit = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in;
  wire req0_ready;
  wire req1_ready;
  wire rsp0_valid;
  wire rsp0_hit;
  wire [15:0] rsp0_presence;
  wire [15:0] rsp0_snoop;
  wire [22:0] rsp0_txn;
  wire [7:0] rsp0_status;
  wire rsp1_valid;
  wire rsp1_hit;
  wire [15:0] rsp1_presence;
  wire [15:0] rsp1_snoop;
  wire [22:0] rsp1_txn;
  wire [7:0] rsp1_status;
  wire bi_valid;
  wire [45:0] bi_addr;
  wire [15:0] bi_presence;
  wire [1:0] bi_reason;
  wire [39:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_addr(req0_addr),
    .req0_opcode(req0_opcode),
    .req0_core(req0_core),
    .req0_txn(req0_txn),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_addr(req1_addr),
    .req1_opcode(req1_opcode),
    .req1_core(req1_core),
    .req1_txn(req1_txn),
    .rsp0_valid(rsp0_valid),
    .rsp0_ready(rsp0_ready),
    .rsp0_hit(rsp0_hit),
    .rsp0_presence(rsp0_presence),
    .rsp0_snoop(rsp0_snoop),
    .rsp0_txn(rsp0_txn),
    .rsp0_status(rsp0_status),
    .rsp1_valid(rsp1_valid),
    .rsp1_ready(rsp1_ready),
    .rsp1_hit(rsp1_hit),
    .rsp1_presence(rsp1_presence),
    .rsp1_snoop(rsp1_snoop),
    .rsp1_txn(rsp1_txn),
    .rsp1_status(rsp1_status),
    .bi_valid(bi_valid),
    .bi_addr(bi_addr),
    .bi_presence(bi_presence),
    .bi_reason(bi_reason),
    .bi_credit(bi_credit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "reset_x_check.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int responses = 0;

  // Drive the fields that no transfer samples
  task automatic idle_fields();
    req0_addr = {46{idle_value}};
    req0_opcode = {4{idle_value}};
    req0_core = {7{idle_value}};
    req0_txn = {23{idle_value}};
    req1_addr = {46{idle_value}};
    req1_opcode = {4{idle_value}};
    req1_core = {7{idle_value}};
    req1_txn = {23{idle_value}};
  endtask

  // Sample the outputs before each rising edge
  always @(negedge clk) begin
    cycle++;
    if (phase == INITIALIZING && req0_ready === 1'b1 && req1_ready === 1'b1) begin
      phase = RUNNING;
    end
    if (checking) begin
      control("req0_ready", req0_ready, phase == IN_RESET);
      control("req1_ready", req1_ready, phase == IN_RESET);
      control("rsp0_valid", rsp0_valid, phase != RUNNING);
      control("rsp1_valid", rsp1_valid, phase != RUNNING);
      control("bi_valid", bi_valid, phase != RUNNING);
      qualified("rsp0_hit", rsp0_hit, rsp0_valid);
      qualified("rsp0_presence", rsp0_presence, rsp0_valid);
      qualified("rsp0_snoop", rsp0_snoop, rsp0_valid);
      qualified("rsp0_txn", rsp0_txn, rsp0_valid);
      qualified("rsp0_status", rsp0_status, rsp0_valid);
      qualified("rsp1_hit", rsp1_hit, rsp1_valid);
      qualified("rsp1_presence", rsp1_presence, rsp1_valid);
      qualified("rsp1_snoop", rsp1_snoop, rsp1_valid);
      qualified("rsp1_txn", rsp1_txn, rsp1_valid);
      qualified("rsp1_status", rsp1_status, rsp1_valid);
      qualified("bi_addr", bi_addr, bi_valid);
      qualified("bi_presence", bi_presence, bi_valid);
      qualified("bi_reason", bi_reason, bi_valid);
    end
    if (phase == RUNNING) begin
      if (rsp0_valid === 1'b1) begin
        responses++;
        $display("response on port 0: hit %b presence %h snoop %h txn %h status %h", rsp0_hit, rsp0_presence,
                 rsp0_snoop, rsp0_txn, rsp0_status);
      end
      if (rsp1_valid === 1'b1) begin
        responses++;
        $display("response on port 1: hit %b presence %h snoop %h txn %h status %h", rsp1_hit, rsp1_presence,
                 rsp1_snoop, rsp1_txn, rsp1_status);
      end
    end
  end

  initial begin
    int waited;

    // Hold the reset from an unknown state
    if ($test$plusargs("known_fields")) begin
      idle_value = 1'b0;
    end
    scan_in = {40{idle_value}};
    idle_fields();
    $display("reset for %0d cycles from an unknown state, idle fields %b", RESET_CYCLES, idle_value);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = INITIALIZING;

    // Wait for both request ports to open
    waited = 0;
    while ((req0_ready !== 1'b1 || req1_ready !== 1'b1) && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
      sequence_error($sformatf("the request ports did not open within %0d cycles of reset", READY_LIMIT));
    end else begin
      $display("both request ports ready %0d cycles after reset", waited);

      // Send one READ_SHARED on each port to different banks
      req0_valid = 1'b1;
      req0_addr = 46'h100;
      req0_opcode = 4'd0;
      req0_core = 7'd9;
      req0_txn = 23'h1;
      req1_valid = 1'b1;
      req1_addr = 46'h201;
      req1_opcode = 4'd0;
      req1_core = 7'd18;
      req1_txn = 23'h2;
      @(negedge clk);
      req0_valid = 1'b0;
      req1_valid = 1'b0;
      idle_fields();

      waited = 0;
      while (responses < 2 && waited < RESPONSE_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (responses < 2) begin
        sequence_error($sformatf("%0d of 2 responses within %0d cycles", responses, RESPONSE_LIMIT));
      end
    end

    repeat (16) @(negedge clk);
    report("scan_out, whose chains are not reset");
    $finish;
  end

endmodule
