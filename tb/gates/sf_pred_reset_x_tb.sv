// Predictor reset from unknown state

`timescale 1ns/1ps

module sf_pred_reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 2000;
  localparam int RESULT_LIMIT = 16;

  logic clk = 1'b0;
  logic idle_value = 1'bx;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in;
  logic lkp0_valid = 1'b0;
  logic [11:0] lkp0_sig;
  logic lkp1_valid = 1'b0;
  logic [11:0] lkp1_sig;
  logic trn0_valid = 1'b0;
  logic [11:0] trn0_sig;
  logic trn0_up;
  logic trn1_valid = 1'b0;
  logic [11:0] trn1_sig;
  logic trn1_up;
  logic trn2_valid = 1'b0;
  logic [11:0] trn2_sig;
  logic trn2_up;
  logic trn3_valid = 1'b0;
  logic [11:0] trn3_sig;
  logic trn3_up;
  logic cfg_clear = 1'b0;
  wire [3:0] scan_out;
  wire prd0_valid;
  wire [2:0] prd0_ctr;
  wire prd1_valid;
  wire [2:0] prd1_ctr;
  wire cfg_busy;

  sf_pred dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp0_valid(lkp0_valid),
    .lkp0_sig(lkp0_sig),
    .lkp1_valid(lkp1_valid),
    .lkp1_sig(lkp1_sig),
    .prd0_valid(prd0_valid),
    .prd0_ctr(prd0_ctr),
    .prd1_valid(prd1_valid),
    .prd1_ctr(prd1_ctr),
    .trn0_valid(trn0_valid),
    .trn0_sig(trn0_sig),
    .trn0_up(trn0_up),
    .trn1_valid(trn1_valid),
    .trn1_sig(trn1_sig),
    .trn1_up(trn1_up),
    .trn2_valid(trn2_valid),
    .trn2_sig(trn2_sig),
    .trn2_up(trn2_up),
    .trn3_valid(trn3_valid),
    .trn3_sig(trn3_sig),
    .trn3_up(trn3_up),
    .cfg_clear(cfg_clear),
    .cfg_busy(cfg_busy)
  );

  `include "reset_x_check.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int results = 0;

  // Drive the fields that no lookup or event samples
  task automatic idle_fields();
    lkp0_sig = {12{idle_value}};
    lkp1_sig = {12{idle_value}};
    trn0_sig = {12{idle_value}};
    trn1_sig = {12{idle_value}};
    trn2_sig = {12{idle_value}};
    trn3_sig = {12{idle_value}};
    trn0_up = idle_value;
    trn1_up = idle_value;
    trn2_up = idle_value;
    trn3_up = idle_value;
  endtask

  // Sample the outputs before each rising edge
  always @(negedge clk) begin
    cycle++;
    if (phase == INITIALIZING && cfg_busy === 1'b0) begin
      phase = RUNNING;
    end
    if (checking) begin
      control("prd0_valid", prd0_valid, phase != RUNNING);
      control("prd1_valid", prd1_valid, phase != RUNNING);
      control("cfg_busy", cfg_busy, 1'b0);
      qualified("prd0_ctr", prd0_ctr, prd0_valid);
      qualified("prd1_ctr", prd1_ctr, prd1_valid);
    end
    if (phase == RUNNING) begin
      if (prd0_valid === 1'b1) begin
        results++;
        $display("prediction on port 0: counter %0d", prd0_ctr);
      end
      if (prd1_valid === 1'b1) begin
        results++;
        $display("prediction on port 1: counter %0d", prd1_ctr);
      end
    end
  end

  initial begin
    int waited;

    // Hold the reset from an unknown state
    if ($test$plusargs("known_fields")) begin
      idle_value = 1'b0;
    end
    scan_in = {4{idle_value}};
    idle_fields();
    $display("reset for %0d cycles from an unknown state, idle fields %b", RESET_CYCLES, idle_value);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = INITIALIZING;

    // Wait for the reset sweep
    waited = 0;
    while ((cfg_busy !== 1'b0) && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_busy !== 1'b0) begin
      sequence_error($sformatf("cfg_busy did not fall within %0d cycles of reset", INIT_LIMIT));
    end else begin
      $display("reset sweep done %0d cycles after reset", waited);

      // Look up one signature in each half
      lkp0_valid = 1'b1;
      lkp0_sig = 12'h123;
      lkp1_valid = 1'b1;
      lkp1_sig = 12'h8ab;
      @(negedge clk);
      lkp0_valid = 1'b0;
      lkp1_valid = 1'b0;
      idle_fields();

      waited = 0;
      while (results < 2 && waited < RESULT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (results < 2) begin
        sequence_error($sformatf("%0d of 2 predictions within %0d cycles", results, RESULT_LIMIT));
      end
    end

    repeat (16) @(negedge clk);
    report("scan_out, whose chains are not reset");
    $finish;
  end

endmodule
