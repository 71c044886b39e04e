// Slice reference model

package sf_slice_model_pkg;
  import sf_pkg::*;
  import sf_bank_model_pkg::*;
  import sf_pred_model_pkg::*;

  // Kinds of accepted request
  localparam int KIND_LOOKUP = 0;
  localparam int KIND_ERROR = 1;
  localparam int KIND_CONFIG = 2;

  typedef struct {
    int        kind;
    int        bank;
    bit        hit;
    bit [15:0] presence;
    bit [15:0] snoop;
    bit [7:0]  status;
    bit        bi_valid;
    bit [45:0] bi_addr;
    bit [15:0] bi_presence;
    bit [1:0]  bi_reason;
    bit        trn_valid;
    bit [11:0] trn_sig;
    bit        trn_up;
    bit [1:0]  insert_rrpv;
  } sf_slice_result_t;

  class sf_slice_model;

    sf_bank_model bank_model [BANKS];
    sf_pred_model pred_model;

    // Configuration registers
    bit [WAYS-1:0] way_disable [BANKS];
    bit [1:0]      sample_select;
    bit [3:0]      distant;
    bit [3:0]      near;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        bank_model[b] = new();
      end
      pred_model = new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        bank_model[b].reset();
        way_disable[b] = '0;
      end
      pred_model.reset();
      sample_select = '0;
      distant = THRESHOLD_DISTANT_RESET;
      near = THRESHOLD_NEAR_RESET;
      apply_configuration();
    endfunction

    function void apply_configuration();
      for (int b = 0; b < BANKS; b++) begin
        bank_model[b].configure(16'(way_disable[b]), sample_select);
      end
    endfunction

    // Address fields
    static function int bank_of(bit [45:0] addr);
      bit [1:0] fold;
      fold = '0;
      for (int i = 0; i < 20; i++) begin
        fold ^= addr[2*i +: 2];
      end
      return int'(fold);
    endfunction

    static function bit [7:0] set_of(bit [45:0] addr);
      return addr[7:0];
    endfunction

    static function bit [29:0] tag_of(bit [45:0] addr);
      return addr[37:8];
    endfunction

    // Rebuild a line address from its bank, set and tag
    static function bit [45:0] line_address(int bank, bit [7:0] set, bit [29:0] tag);
      bit [45:0] addr;
      bit [1:0]  fold;
      addr = '0;
      addr[7:0] = set;
      addr[37:8] = tag;
      fold = 2'(bank);
      for (int i = 0; i < 19; i++) begin
        fold ^= addr[2*i +: 2];
      end
      addr[39:38] = fold;
      return addr;
    endfunction

    static function bit [3:0] cluster_of(bit [6:0] core);
      return core[6:3];
    endfunction

    static function bit [11:0] signature(bit [45:0] addr, bit [6:0] core, bit [3:0] opcode);
      bit [39:0] page;
      page = addr[45:6];
      return page[11:0] ^ page[23:12] ^ page[35:24] ^ {8'h00, page[39:36]} ^ {core, 5'b0} ^ {8'h00, opcode};
    endfunction

    static function int classify(int port, bit [3:0] opcode, bit [45:0] addr);
      if (opcode == OP_CONFIG && port == 0) begin
        return KIND_CONFIG;
      end
      if (opcode > OP_INVALIDATE) begin
        return KIND_ERROR;
      end
      if (addr[45:40] != '0) begin
        return KIND_ERROR;
      end
      return KIND_LOOKUP;
    endfunction

    function bit [1:0] insertion_value(bit [2:0] counter);
      if (4'(counter) < distant) begin
        return 2'd3;
      end
      if (4'(counter) >= near) begin
        return 2'd1;
      end
      return 2'd2;
    endfunction

    // Answer a lookup or a request refused at the port; a caller that knows the
    // counter value the lookup read passes its insertion value in insert_override
    function sf_slice_result_t request(int port, bit [3:0] opcode, bit [45:0] addr, bit [6:0] core,
                                       int insert_override = -1);
      sf_slice_result_t result;
      sf_bank_result_t  bank_result;
      bit [11:0]        sig;
      bit               valid [PRED_EVENTS];
      bit [11:0]        event_sig [PRED_EVENTS];
      bit               event_up [PRED_EVENTS];

      result = '{default: 0};
      result.kind = classify(port, opcode, addr);
      result.bank = -1;
      if (result.kind == KIND_CONFIG) begin
        $error("slice model: configuration packet passed as a lookup");
        return result;
      end
      if (result.kind == KIND_ERROR) begin
        result.status[3:0] = (opcode > OP_INVALIDATE) ? ST_OPCODE_ERROR : ST_ADDR_ERROR;
        return result;
      end

      // Predict the insertion value and look up the bank
      sig = signature(addr, core, opcode);
      result.insert_rrpv = (insert_override >= 0) ? 2'(insert_override) : insertion_value(pred_model.lookup(sig));
      result.bank = bank_of(addr);
      bank_result = bank_model[result.bank].lookup(opcode[2:0], cluster_of(core), set_of(addr), tag_of(addr),
                                                   sig, result.insert_rrpv);
      result.hit = bank_result.hit;
      result.presence = bank_result.presence;
      result.snoop = bank_result.snoop;
      result.status = bank_result.status;
      result.bi_valid = bank_result.bi_valid;
      result.bi_addr = line_address(result.bank, bank_result.bi_set, bank_result.bi_tag);
      result.bi_presence = bank_result.bi_presence;
      result.bi_reason = bank_result.bi_reason;
      result.trn_valid = bank_result.trn_valid;
      result.trn_sig = bank_result.trn_sig;
      result.trn_up = bank_result.trn_up;

      // Train the predictor
      for (int i = 0; i < PRED_EVENTS; i++) begin
        valid[i] = 1'b0;
        event_sig[i] = '0;
        event_up[i] = 1'b0;
      end
      valid[0] = bank_result.trn_valid;
      event_sig[0] = bank_result.trn_sig;
      event_up[0] = bank_result.trn_up;
      pred_model.train(valid, event_sig, event_up);
      return result;
    endfunction

    // Apply a configuration packet, where after_lookup tells whether a lookup
    // was accepted ahead of it since reset
    function sf_slice_result_t configure(bit [45:0] addr, bit after_lookup);
      sf_slice_result_t result;
      bit        write;
      bit [7:0]  reg_index;
      bit [31:0] data;
      bit [31:0] read_data;
      int        bank;

      result = '{default: 0};
      result.kind = KIND_CONFIG;
      result.bank = -1;
      write = addr[45];
      reg_index = addr[39:32];
      data = addr[31:0];
      read_data = '0;
      result.status[3:0] = ST_OK;
      case (reg_index)
        REG_WAY_DISABLE0, REG_WAY_DISABLE1, REG_WAY_DISABLE2, REG_WAY_DISABLE3: begin
          bank = int'(reg_index[1:0]);
          if (!write) begin
            read_data = 32'(way_disable[bank]);
          end else if (after_lookup || data[WAYS-1:0] == {WAYS{1'b1}}) begin
            result.status[3:0] = ST_CFG_REFUSED;
          end else begin
            way_disable[bank] = data[WAYS-1:0];
            apply_configuration();
          end
        end
        REG_SAMPLE_SELECT: begin
          if (!write) begin
            read_data = 32'(sample_select);
          end else if (after_lookup) begin
            result.status[3:0] = ST_CFG_REFUSED;
          end else begin
            sample_select = data[1:0];
            apply_configuration();
          end
        end
        REG_THRESHOLDS: begin
          if (!write) begin
            read_data = {24'h0, near, distant};
          end else begin
            distant = data[3:0];
            near = data[7:4];
          end
        end
        REG_PRED_CLEAR: begin
          if (write) begin
            pred_model.clear();
          end
        end
        REG_ERR_COUNT0, REG_ERR_COUNT1, REG_ERR_COUNT2, REG_ERR_COUNT3: begin
          bank = int'(reg_index[1:0]);
          if (write) begin
            result.status[3:0] = ST_CFG_REFUSED;
          end else begin
            read_data = {bank_model[bank].err_uncorrectable(), bank_model[bank].err_corrected()};
          end
        end
        REG_ERR_INJECT: begin
          if (write) begin
            bank_model[int'(data[1:0])].arm_injection(int'(data[7:4]), data[8]);
          end
        end
        default: begin
          result.status[3:0] = ST_CFG_BAD_REGISTER;
        end
      endcase
      result.presence = read_data[31:16];
      result.snoop = read_data[15:0];
      return result;
    endfunction

    function void release_victim(int bank);
      bank_model[bank].release_victim();
    endfunction

  endclass

endpackage
