// Predictor testbench signals

interface sf_pred_tb_if (
  input logic clk
);

  // Reset and lookups
  logic        rst_n = 1'b0;
  logic        lkp0_valid = 1'b0;
  logic [11:0] lkp0_sig = '0;
  logic        lkp1_valid = 1'b0;
  logic [11:0] lkp1_sig = '0;

  // Training events and clear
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

  // Outputs
  logic        prd0_valid;
  logic [2:0]  prd0_ctr;
  logic        prd1_valid;
  logic [2:0]  prd1_ctr;
  logic        cfg_busy;

endinterface
