// Snoop filter package

package sf_pkg;

  // Sizing. A bench can build another accepted way count by SF_WAYS.
`ifdef SF_WAYS
  localparam int WAYS = `SF_WAYS;
`else
  localparam int WAYS = 16;
`endif
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int CLUSTERS = 16;
  localparam int SAMPLED_SETS = 64;

  // Field widths
  localparam int ADDR_W = 46;
  localparam int OPCODE_W = 4;
  localparam int CORE_W = 7;
  localparam int TXN_W = 23;
  localparam int STATUS_W = 8;
  localparam int SET_W = 8;
  localparam int TAG_W = 30;
  localparam int SIG_W = 12;
  localparam int WAY_W = 4;
  localparam int CTR_W = 3;
  localparam int SCAN_CHAINS = 40;

  // Request opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'h0;
  localparam logic [3:0] OP_READ_UNIQUE = 4'h1;
  localparam logic [3:0] OP_EVICT = 4'h2;
  localparam logic [3:0] OP_QUERY = 4'h3;
  localparam logic [3:0] OP_INVALIDATE = 4'h4;
  localparam logic [3:0] OP_CONFIG = 4'hf;

  // Operation classes sent to a bank
  localparam logic [2:0] BOP_READ_SHARED = 3'd0;
  localparam logic [2:0] BOP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] BOP_EVICT = 3'd2;
  localparam logic [2:0] BOP_QUERY = 3'd3;
  localparam logic [2:0] BOP_INVALIDATE = 3'd4;

  // Response status codes, bits 3:0
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_ADDR_ERROR = 4'h1;
  localparam logic [3:0] ST_OPCODE_ERROR = 4'h2;
  localparam logic [3:0] ST_CFG_REFUSED = 4'h3;
  localparam logic [3:0] ST_CFG_BAD_REGISTER = 4'h4;

  // Response status flags
  localparam int ST_BIT_CORRECTED = 4;
  localparam int ST_BIT_POISONED = 5;

  // Tag entry states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;
  localparam logic [1:0] STATE_POISONED = 2'd3;

  // Tag entry layout: check bits over state, tag and presence
  localparam int ENTRY_DATA_W = 48;
  localparam int ENTRY_CHECK_W = 7;
  localparam int ENTRY_W = ENTRY_DATA_W + ENTRY_CHECK_W;

  // Back-invalidation reasons
  localparam logic [1:0] BI_EVICT_SHARED = 2'd0;
  localparam logic [1:0] BI_EVICT_EXCLUSIVE = 2'd1;

  // Configuration registers
  localparam logic [7:0] REG_WAY_DISABLE0 = 8'h00;
  localparam logic [7:0] REG_WAY_DISABLE1 = 8'h01;
  localparam logic [7:0] REG_WAY_DISABLE2 = 8'h02;
  localparam logic [7:0] REG_WAY_DISABLE3 = 8'h03;
  localparam logic [7:0] REG_SAMPLE_SELECT = 8'h04;
  localparam logic [7:0] REG_THRESHOLDS = 8'h05;
  localparam logic [7:0] REG_PRED_CLEAR = 8'h06;
  localparam logic [7:0] REG_ERR_COUNT0 = 8'h08;
  localparam logic [7:0] REG_ERR_COUNT1 = 8'h09;
  localparam logic [7:0] REG_ERR_COUNT2 = 8'h0a;
  localparam logic [7:0] REG_ERR_COUNT3 = 8'h0b;
  localparam logic [7:0] REG_ERR_INJECT = 8'h0c;

  // Reset values
  localparam logic [3:0] THRESHOLD_DISTANT_RESET = 4'd1;
  localparam logic [3:0] THRESHOLD_NEAR_RESET = 4'd15;
  localparam logic [2:0] COUNTER_INIT = 3'd1;
  localparam int BI_CREDITS = 8;

  // Queue sizes
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int RSP_QUEUE_DEPTH = 12;
  localparam int BI_QUEUE_DEPTH = 24;
  localparam int VICTIM_DEPTH = 8;
  localparam int WRITE_QUEUE_DEPTH = 6;
  localparam int SCRUB_DEPTH = 4;
  localparam int SCRUB_INDEX_W = $clog2(SCRUB_DEPTH);

endpackage
