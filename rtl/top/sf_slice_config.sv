// Configuration registers and packet sequencing

module sf_slice_config (
  input  logic             clk,
  input  logic             rst_n,

  // Packet leaving the port 0 register
  input  logic             packet,
  input  logic [45:0]      packet_addr,
  input  logic [22:0]      packet_txn,
  input  logic             lookup_seen,

  input  logic             drained,
  input  logic             pred_busy,
  input  logic [3:0][15:0] err_corrected,
  input  logic [3:0][15:0] err_uncorrectable,

  output logic             pending,
  output logic             pending_next,

  output logic [3:0][15:0] way_disable,
  output logic [1:0]       sample_select,
  output logic [3:0]       threshold_distant,
  output logic [3:0]       threshold_near,
  output logic [3:0]       inject_valid,
  output logic [3:0]       inject_way,
  output logic             inject_double,
  output logic             pred_clear,

  output logic             response_valid,
  output logic [63:0]      response_data
);

  localparam int WAYS = sf_pkg::WAYS;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    APPLY,
    CLEAR
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        write_q;
  logic [7:0]  register_q;
  logic [15:0] data_q;
  logic [22:0] txn_q;
  logic [1:0]  wait_q;
  logic        seen_q;

  // Register number and data only
  logic unused_packet;

  assign unused_packet = ^{packet_addr[44:40], packet_addr[31:16]};

  // Hold the packet while the slice drains
  always_ff @(posedge clk) begin
    if (packet) begin
      write_q <= packet_addr[45];
      register_q <= packet_addr[39:32];
      data_q <= packet_addr[15:0];
      txn_q <= packet_txn;
    end
  end

  // Note the first lookup since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
    end else if (lookup_seen) begin
      seen_q <= 1'b1;
    end
  end

  // Decode the register access
  logic        way_register;
  logic        count_register;
  logic [1:0]  register_bank;
  logic        mask_full;
  logic [3:0]  status;
  logic [31:0] read_data;

  assign way_register = (register_q[7:2] == 6'd0);
  assign count_register = (register_q[7:2] == 6'd2);
  assign register_bank = register_q[1:0];
  assign mask_full = (data_q[WAYS-1:0] == {WAYS{1'b1}});

  always_comb begin
    status = sf_pkg::ST_OK;
    read_data = 32'd0;
    if (way_register) begin
      if (write_q && (seen_q || mask_full)) begin
        status = sf_pkg::ST_CFG_REFUSED;
      end
      if (!write_q) begin
        read_data = {16'd0, way_disable[register_bank]};
      end
    end else if (register_q == sf_pkg::REG_SAMPLE_SELECT) begin
      if (write_q && seen_q) begin
        status = sf_pkg::ST_CFG_REFUSED;
      end
      if (!write_q) begin
        read_data = {30'd0, sample_select};
      end
    end else if (register_q == sf_pkg::REG_THRESHOLDS) begin
      if (!write_q) begin
        read_data = {24'd0, threshold_near, threshold_distant};
      end
    end else if (register_q == sf_pkg::REG_PRED_CLEAR) begin
      status = sf_pkg::ST_OK;
    end else if (count_register) begin
      if (write_q) begin
        status = sf_pkg::ST_CFG_REFUSED;
      end else begin
        read_data = {err_uncorrectable[register_bank], err_corrected[register_bank]};
      end
    end else if (register_q == sf_pkg::REG_ERR_INJECT) begin
      status = sf_pkg::ST_OK;
    end else begin
      status = sf_pkg::ST_CFG_BAD_REGISTER;
    end
  end

  // Sequence the packet
  logic clear_request;

  assign clear_request = write_q && (register_q == sf_pkg::REG_PRED_CLEAR);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (packet) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained && (wait_q == 2'd3)) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        state_next = clear_request ? CLEAR : IDLE;
      end
      CLEAR: begin
        if ((wait_q == 2'd3) && !pred_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Require three quiet cycles, so that status registered from the banks and the predictor has caught up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= 2'd0;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        wait_q <= 2'd0;
      end else if ((state_q == DRAIN) && !drained) begin
        wait_q <= 2'd0;
      end else if (wait_q != 2'd3) begin
        wait_q <= wait_q + 2'd1;
      end
    end
  end

  assign pending = (state_q != IDLE);
  assign pending_next = (state_next != IDLE);

  // Apply writes
  logic apply;

  assign apply = (state_q == APPLY) && write_q && (status == sf_pkg::ST_OK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_disable <= '0;
      sample_select <= 2'd0;
      threshold_distant <= sf_pkg::THRESHOLD_DISTANT_RESET;
      threshold_near <= sf_pkg::THRESHOLD_NEAR_RESET;
    end else if (apply) begin
      if (way_register) begin
        way_disable[register_bank] <= 16'(data_q[WAYS-1:0]);
      end
      if (register_q == sf_pkg::REG_SAMPLE_SELECT) begin
        sample_select <= data_q[1:0];
      end
      if (register_q == sf_pkg::REG_THRESHOLDS) begin
        threshold_distant <= data_q[3:0];
        threshold_near <= data_q[7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 4'd0;
      inject_way <= 4'd0;
      inject_double <= 1'b0;
      pred_clear <= 1'b0;
    end else begin
      inject_valid <= 4'd0;
      pred_clear <= 1'b0;
      if (apply && (register_q == sf_pkg::REG_ERR_INJECT)) begin
        inject_valid[data_q[1:0]] <= 1'b1;
        inject_way <= data_q[7:4];
        inject_double <= data_q[8];
      end
      if (apply && clear_request) begin
        pred_clear <= 1'b1;
      end
    end
  end

  // Answer on port 0 once applied, or once the clear sweep ends
  logic answer;

  assign answer = ((state_q == APPLY) && !clear_request) || ((state_q == CLEAR) && (state_next == IDLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == APPLY) begin
      response_data <= {1'b0, read_data, txn_q, 4'd0, status};
    end
  end

endmodule
