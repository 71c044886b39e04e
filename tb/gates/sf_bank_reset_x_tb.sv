// Bank reset from unknown state

`timescale 1ns/1ps

module sf_bank_reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 2000;
  localparam int RESPONSE_LIMIT = 32;

  logic clk = 1'b0;
  logic idle_value = 1'bx;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in;
  logic req_valid = 1'b0;
  logic [2:0] req_op;
  logic [3:0] req_cluster;
  logic [7:0] req_set;
  logic [29:0] req_tag;
  logic [11:0] req_sig;
  logic [1:0] pred_rrpv;
  logic bi_release = 1'b0;
  logic [15:0] cfg_way_disable = '0;
  logic [1:0] cfg_sample_select = '0;
  logic cfg_inject_valid = 1'b0;
  logic [3:0] cfg_inject_way;
  logic cfg_inject_double;
  wire [7:0] scan_out;
  wire req_write_due;
  wire rsp_valid;
  wire rsp_hit;
  wire [15:0] rsp_presence;
  wire [15:0] rsp_snoop;
  wire [7:0] rsp_status;
  wire bi_valid;
  wire [7:0] bi_set;
  wire [29:0] bi_tag;
  wire [15:0] bi_presence;
  wire [1:0] bi_reason;
  wire trn_valid;
  wire [11:0] trn_sig;
  wire trn_up;
  wire [15:0] cfg_err_corrected;
  wire [15:0] cfg_err_uncorrectable;
  wire cfg_init_done;
  wire cfg_idle;

  sf_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_cluster(req_cluster),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_sig(req_sig),
    .req_write_due(req_write_due),
    .pred_rrpv(pred_rrpv),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_presence(rsp_presence),
    .rsp_snoop(rsp_snoop),
    .rsp_status(rsp_status),
    .bi_valid(bi_valid),
    .bi_set(bi_set),
    .bi_tag(bi_tag),
    .bi_presence(bi_presence),
    .bi_reason(bi_reason),
    .bi_release(bi_release),
    .trn_valid(trn_valid),
    .trn_sig(trn_sig),
    .trn_up(trn_up),
    .cfg_way_disable(cfg_way_disable),
    .cfg_sample_select(cfg_sample_select),
    .cfg_inject_valid(cfg_inject_valid),
    .cfg_inject_way(cfg_inject_way),
    .cfg_inject_double(cfg_inject_double),
    .cfg_err_corrected(cfg_err_corrected),
    .cfg_err_uncorrectable(cfg_err_uncorrectable),
    .cfg_init_done(cfg_init_done),
    .cfg_idle(cfg_idle)
  );

  `include "reset_x_check.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int responses = 0;

  // Drive the fields that no request samples
  task automatic idle_fields();
    req_op = {3{idle_value}};
    req_cluster = {4{idle_value}};
    req_set = {8{idle_value}};
    req_tag = {30{idle_value}};
    req_sig = {12{idle_value}};
  endtask

  // Sample the outputs before each rising edge
  always @(negedge clk) begin
    cycle++;
    if (phase == INITIALIZING && cfg_init_done === 1'b1) begin
      phase = RUNNING;
    end
    if (checking) begin
      control("req_write_due", req_write_due, phase != RUNNING);
      control("rsp_valid", rsp_valid, phase != RUNNING);
      control("bi_valid", bi_valid, phase != RUNNING);
      control("trn_valid", trn_valid, phase != RUNNING);
      control("cfg_init_done", cfg_init_done, phase == IN_RESET);
      control("cfg_idle", cfg_idle, 1'b0);
      control("cfg_err_corrected", cfg_err_corrected, 1'b0);
      control("cfg_err_uncorrectable", cfg_err_uncorrectable, 1'b0);
      qualified("rsp_hit", rsp_hit, rsp_valid);
      qualified("rsp_presence", rsp_presence, rsp_valid);
      qualified("rsp_snoop", rsp_snoop, rsp_valid);
      qualified("rsp_status", rsp_status, rsp_valid);
      qualified("bi_set", bi_set, bi_valid);
      qualified("bi_tag", bi_tag, bi_valid);
      qualified("bi_presence", bi_presence, bi_valid);
      qualified("bi_reason", bi_reason, bi_valid);
      qualified("trn_sig", trn_sig, trn_valid);
      qualified("trn_up", trn_up, trn_valid);
    end
    if (phase == RUNNING && rsp_valid === 1'b1) begin
      responses++;
      $display("response: hit %b presence %h snoop %h status %h", rsp_hit, rsp_presence, rsp_snoop, rsp_status);
    end
  end

  initial begin
    int waited;

    // Hold the reset from an unknown state
    if ($test$plusargs("known_fields")) begin
      idle_value = 1'b0;
    end
    scan_in = {8{idle_value}};
    pred_rrpv = {2{idle_value}};
    cfg_inject_way = {4{idle_value}};
    cfg_inject_double = idle_value;
    idle_fields();
    $display("reset for %0d cycles from an unknown state, idle fields %b", RESET_CYCLES, idle_value);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = INITIALIZING;

    // Wait for the initialization sweep
    waited = 0;
    while ((cfg_init_done !== 1'b1) && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_init_done !== 1'b1) begin
      sequence_error($sformatf("cfg_init_done did not rise within %0d cycles of reset", INIT_LIMIT));
    end else begin
      $display("initialization done %0d cycles after reset", waited);

      // Send one READ_SHARED, with its insertion value one cycle behind
      req_valid = 1'b1;
      req_op = 3'd0;
      req_cluster = 4'd1;
      req_set = 8'd5;
      req_tag = 30'h123;
      req_sig = 12'h45;
      @(negedge clk);
      req_valid = 1'b0;
      idle_fields();
      pred_rrpv = 2'd2;
      @(negedge clk);
      pred_rrpv = {2{idle_value}};

      waited = 0;
      while (responses < 1 && waited < RESPONSE_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (responses < 1) begin
        sequence_error($sformatf("no response within %0d cycles", RESPONSE_LIMIT));
      end
    end

    repeat (16) @(negedge clk);
    report("scan_out, whose chains are not reset");
    $finish;
  end

endmodule
