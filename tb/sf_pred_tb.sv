// Predictor testbench

`timescale 1ns/1ps

`include "sf_pred_tb_if.svh"

module sf_pred_tb;
  import sf_pkg::*;
  import sf_pred_model_pkg::*;

  // Bench settings
  localparam int RING = 32;
  localparam int LOOKUP_LATENCY = 2;
  localparam int VISIBLE_AFTER = 8;
  localparam int SWEEP_ROWS = 128;
  localparam int SWEEP_MAX_CYCLES = 160;
  localparam int TRAINING_QUEUE_DEPTH = 4;
  localparam int RESET_GRACE = 1;
  localparam int BUSY_FALL_CYCLES = 24;

  // One step of a counter's history
  typedef struct {
    longint   cycle;
    longint   open;
    longint   seq;
    bit [2:0] value;
  } step_t;

  // An accepted row update, with its half's free-port count when it arrived
  typedef struct {
    longint cycle;
    longint open;
  } update_t;

  // Queue acceptance of a row update
  typedef enum int {
    VERDICT_DROP,
    VERDICT_ACCEPT,
    VERDICT_OPEN
  } verdict_t;

  // A lookup waiting for its prediction
  typedef struct {
    bit        valid;
    bit        optional;
    bit [11:0] sig;
    longint    first_seq;
    longint    last_seq;
    bit        allow_init;
    bit [2:0]  old_value;
    longint    cycle;
  } lookup_t;

  // One cycle's stimulus
  typedef struct {
    bit        lookup_valid [2];
    bit [11:0] lookup_sig [2];
    bit        event_valid [4];
    bit [11:0] event_sig [4];
    bit        event_up [4];
    bit        clear;
  } stimulus_t;

  logic        clk = 1'b0;
  real         period_ns = 0.952;
  longint      timeout_cycles = 200000;

  // Inputs of the design under test
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        lkp0_valid = 1'b0;
  logic [11:0] lkp0_sig = '0;
  logic        lkp1_valid = 1'b0;
  logic [11:0] lkp1_sig = '0;
  logic        trn0_valid = 1'b0;
  logic [11:0] trn0_sig = '0;
  logic        trn0_up = 1'b0;
  logic        trn1_valid = 1'b0;
  logic [11:0] trn1_sig = '0;
  logic        trn1_up = 1'b0;
  logic        trn2_valid = 1'b0;
  logic [11:0] trn2_sig = '0;
  logic        trn2_up = 1'b0;
  logic        trn3_valid = 1'b0;
  logic [11:0] trn3_sig = '0;
  logic        trn3_up = 1'b0;
  logic        cfg_clear = 1'b0;

  sf_pred_tb_if bus (
    .clk(clk)
  );

  // Copy the engine's inputs a quarter period after the falling edge. The simulator
  // does not wake the design's combinational logic on writes made through a virtual
  // interface, and a copy away from both edges leaves no ordering to chance.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n = bus.rst_n;
    lkp0_valid = bus.lkp0_valid;
    lkp0_sig = bus.lkp0_sig;
    lkp1_valid = bus.lkp1_valid;
    lkp1_sig = bus.lkp1_sig;
    trn0_valid = bus.trn0_valid;
    trn0_sig = bus.trn0_sig;
    trn0_up = bus.trn0_up;
    trn1_valid = bus.trn1_valid;
    trn1_sig = bus.trn1_sig;
    trn1_up = bus.trn1_up;
    trn2_valid = bus.trn2_valid;
    trn2_sig = bus.trn2_sig;
    trn2_up = bus.trn2_up;
    trn3_valid = bus.trn3_valid;
    trn3_sig = bus.trn3_sig;
    trn3_up = bus.trn3_up;
    cfg_clear = bus.cfg_clear;
  end

  logic [3:0]  scan_out;

  sf_pred dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .lkp0_valid(lkp0_valid),
    .lkp0_sig  (lkp0_sig),
    .lkp1_valid(lkp1_valid),
    .lkp1_sig  (lkp1_sig),
    .prd0_valid(bus.prd0_valid),
    .prd0_ctr  (bus.prd0_ctr),
    .prd1_valid(bus.prd1_valid),
    .prd1_ctr  (bus.prd1_ctr),
    .trn0_valid(trn0_valid),
    .trn0_sig  (trn0_sig),
    .trn0_up   (trn0_up),
    .trn1_valid(trn1_valid),
    .trn1_sig  (trn1_sig),
    .trn1_up   (trn1_up),
    .trn2_valid(trn2_valid),
    .trn2_sig  (trn2_sig),
    .trn2_up   (trn2_up),
    .trn3_valid(trn3_valid),
    .trn3_sig  (trn3_sig),
    .trn3_up   (trn3_up),
    .cfg_clear (cfg_clear),
    .cfg_busy  (bus.cfg_busy)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Stop a run that hangs
  initial begin
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) begin
      timeout_cycles = 200000;
    end
    #1;
    #(real'(timeout_cycles) * period_ns);
    $display("BENCH FAIL watchdog: run exceeded %0d cycles", timeout_cycles);
    $finish;
  end

  `include "sf_pred_tb_engine.svh"

  sf_pred_tb_engine engine;

  initial begin
    engine = new(bus);
    engine.run();
  end

endmodule
