// Bank testbench

`timescale 1ns/1ps

`include "sf_bank_tb_if.svh"

module sf_bank_tb;
  import sf_pkg::*;
  import sf_bank_model_pkg::*;

  // Bench settings
  localparam int LATENCY = 6;
  localparam int RING = 32;
  localparam int INIT_MIN_CYCLES = 255;
  localparam int INIT_MAX_CYCLES = 300;
  localparam int RESET_GRACE = 1;
  localparam int IDLE_RISE_CYCLES = 24;
  localparam int RELEASE_GUARD_BEFORE = 8;
  localparam int RELEASE_GUARD_AFTER = 3;
  localparam int MAX_GAP = 8;

  typedef struct {
    bit [2:0]  op;
    bit [3:0]  cluster;
    bit [7:0]  set;
    bit [29:0] tag;
    bit [11:0] sig;
    bit [1:0]  rrpv;
  } request_t;

  typedef struct {
    bit              valid;
    bit              optional;
    request_t        request;
    sf_bank_result_t result;
    longint          issue_cycle;
  } expect_t;

  typedef struct {
    int lookups;
    int idle_percent;
    int same_set_percent;
    int victim_percent;
    int weight_read_shared;
    int weight_read_unique;
    int weight_evict;
    int weight_query;
    int weight_invalidate;
    int cluster_count;
    int rrpv_min;
    int rrpv_max;
    bit fresh_tags;
  } traffic_t;

  logic clk = 1'b0;
  real  period_ns = 0.952;

  sf_bank_tb_if bus (
    .clk(clk)
  );

  // Inputs of the design under test
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        req_valid = 1'b0;
  logic [2:0]  req_op = '0;
  logic [3:0]  req_cluster = '0;
  logic [7:0]  req_set = '0;
  logic [29:0] req_tag = '0;
  logic [11:0] req_sig = '0;
  logic [1:0]  pred_rrpv = '0;
  logic        bi_release = 1'b0;
  logic [15:0] cfg_way_disable = '0;
  logic [1:0]  cfg_sample_select = '0;
  logic        cfg_inject_valid = 1'b0;
  logic [3:0]  cfg_inject_way = '0;
  logic        cfg_inject_double = 1'b0;

  // Copy the engine's inputs a quarter period after the falling edge. The simulator
  // does not wake the design's combinational logic on writes made through a virtual
  // interface, and a copy away from both edges leaves no ordering to chance.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n = bus.rst_n;
    scan_en = bus.scan_en;
    test_mode = bus.test_mode;
    scan_in = bus.scan_in;
    req_valid = bus.req_valid;
    req_op = bus.req_op;
    req_cluster = bus.req_cluster;
    req_set = bus.req_set;
    req_tag = bus.req_tag;
    req_sig = bus.req_sig;
    pred_rrpv = bus.pred_rrpv;
    bi_release = bus.bi_release;
    cfg_way_disable = bus.cfg_way_disable;
    cfg_sample_select = bus.cfg_sample_select;
    cfg_inject_valid = bus.cfg_inject_valid;
    cfg_inject_way = bus.cfg_inject_way;
    cfg_inject_double = bus.cfg_inject_double;
  end

  sf_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (bus.scan_out),
    .req_valid            (req_valid),
    .req_op               (req_op),
    .req_cluster          (req_cluster),
    .req_set              (req_set),
    .req_tag              (req_tag),
    .req_sig              (req_sig),
    .req_write_due        (bus.req_write_due),
    .pred_rrpv            (pred_rrpv),
    .rsp_valid            (bus.rsp_valid),
    .rsp_hit              (bus.rsp_hit),
    .rsp_presence         (bus.rsp_presence),
    .rsp_snoop            (bus.rsp_snoop),
    .rsp_status           (bus.rsp_status),
    .bi_valid             (bus.bi_valid),
    .bi_set               (bus.bi_set),
    .bi_tag               (bus.bi_tag),
    .bi_presence          (bus.bi_presence),
    .bi_reason            (bus.bi_reason),
    .bi_release           (bi_release),
    .trn_valid            (bus.trn_valid),
    .trn_sig              (bus.trn_sig),
    .trn_up               (bus.trn_up),
    .cfg_way_disable      (cfg_way_disable),
    .cfg_sample_select    (cfg_sample_select),
    .cfg_inject_valid     (cfg_inject_valid),
    .cfg_inject_way       (cfg_inject_way),
    .cfg_inject_double    (cfg_inject_double),
    .cfg_err_corrected    (bus.cfg_err_corrected),
    .cfg_err_uncorrectable(bus.cfg_err_uncorrectable),
    .cfg_init_done        (bus.cfg_init_done),
    .cfg_idle             (bus.cfg_idle)
  );

  `include "sf_bank_tb_engine.svh"

  sf_bank_tb_engine engine;
  longint           timeout_cycles = 400000;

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
      timeout_cycles = 400000;
    end
    #1;
    #(real'(timeout_cycles) * period_ns);
    $display("BENCH FAIL watchdog: run exceeded %0d cycles", timeout_cycles);
    $finish;
  end

  initial begin
    engine = new(bus);
    engine.run();
  end

endmodule
