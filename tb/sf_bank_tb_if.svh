// Bank testbench signals

interface sf_bank_tb_if (
  input logic clk
);

  // Reset and test controls
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Request side
  logic        req_valid = 1'b0;
  logic [2:0]  req_op = '0;
  logic [3:0]  req_cluster = '0;
  logic [7:0]  req_set = '0;
  logic [29:0] req_tag = '0;
  logic [11:0] req_sig = '0;
  logic        req_write_due;
  logic [1:0]  pred_rrpv = '0;

  // Response, back-invalidation and training
  logic        rsp_valid;
  logic        rsp_hit;
  logic [15:0] rsp_presence;
  logic [15:0] rsp_snoop;
  logic [7:0]  rsp_status;
  logic        bi_valid;
  logic [7:0]  bi_set;
  logic [29:0] bi_tag;
  logic [15:0] bi_presence;
  logic [1:0]  bi_reason;
  logic        bi_release = 1'b0;
  logic        trn_valid;
  logic [11:0] trn_sig;
  logic        trn_up;

  // Configuration
  logic [15:0] cfg_way_disable = '0;
  logic [1:0]  cfg_sample_select = '0;
  logic        cfg_inject_valid = 1'b0;
  logic [3:0]  cfg_inject_way = '0;
  logic        cfg_inject_double = 1'b0;
  logic [15:0] cfg_err_corrected;
  logic [15:0] cfg_err_uncorrectable;
  logic        cfg_init_done;
  logic        cfg_idle;

endinterface
