// Request port register and decode

module sf_slice_port #(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic [3:0]  req_opcode,
  input  logic [6:0]  req_core,
  input  logic [22:0] req_txn,

  input  logic        ready_next,
  input  logic [3:0]  room_two,
  input  logic        hold,

  output logic        valid,
  output logic        move,
  output logic        bank_request,
  output logic        config_packet,
  output logic        local_response,
  output logic        local_waiting,
  output logic [3:0]  error_code,
  output logic [1:0]  bank,
  output logic [2:0]  op,
  output logic        allocating,
  output logic [3:0]  cluster,
  output logic [7:0]  set,
  output logic [29:0] tag,
  output logic [11:0] sig,
  output logic [22:0] txn,
  output logic [45:0] addr
);

  // Accept a transfer. One that meets the reset is dropped by the valid register's
  // own reset, which keeps the reset pin off the accept logic.
  logic accept;

  assign accept = req_valid && req_ready;

  // Fold the address into the bank number and classify the request as it is accepted
  logic [1:0] accept_bank;
  logic       accept_lookup;
  logic       accept_address_error;

  always_comb begin
    accept_bank = 2'd0;
    for (int i = 0; i < 20; i++) begin
      accept_bank = accept_bank ^ req_addr[2*i +: 2];
    end
  end

  assign accept_lookup = (req_opcode <= sf_pkg::OP_INVALIDATE);
  assign accept_address_error = accept_lookup && (req_addr[45:40] != 6'd0);

  // Close the port for a cycle when the accepted request leaves its queue room
  // for no other. The room of every queue and the bank fold of the address pins
  // are registered apart, and the bank picks its queue's flag after them. These
  // registers feed nothing else, so that they stay beside the req_ready pin.
  logic       open_q;
  logic [3:0] crowded_q;
  logic [1:0] ready_bank_q;

  always_ff @(posedge clk) begin
    if (!port_enable) begin
      open_q <= 1'b0;
      crowded_q <= 4'd0;
    end else begin
      open_q <= ready_next;
      crowded_q <= (accept && accept_lookup && !accept_address_error) ? ~room_two : 4'd0;
    end
  end

  // Register the bank only while a request is offered, so that address fields
  // that are left unknown between transfers do not reach req_ready
  always_ff @(posedge clk) begin
    ready_bank_q <= req_valid ? accept_bank : 2'd0;
  end

  assign req_ready = open_q && ((crowded_q & (4'd1 << ready_bank_q)) == 4'd0);

  // Port register
  logic        reg_clk;
  logic [3:0]  opcode_q;
  logic [6:0]  core_q;

  sf_clock_gate u_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (reg_clk)
  );

  logic [1:0] bank_q;
  logic       lookup_opcode;
  logic       address_error;
  logic       bank_request_q;
  logic       config_q;
  logic       allocating_q;

  always_ff @(posedge reg_clk) begin
    addr <= req_addr;
    bank_q <= accept_bank;
    lookup_opcode <= accept_lookup;
    address_error <= accept_address_error;
    bank_request_q <= accept_lookup && !accept_address_error;
    config_q <= CONFIG_PORT && (req_opcode == sf_pkg::OP_CONFIG);
    allocating_q <= (req_opcode == sf_pkg::OP_READ_SHARED) || (req_opcode == sf_pkg::OP_READ_UNIQUE);
    opcode_q <= req_opcode;
    core_q <= req_core;
    txn <= req_txn;
  end

  // Note a local response waiting in the port register in a register of its
  // own, because the arbiters weigh it first
  logic local_waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      valid <= 1'b0;
      local_waiting_q <= 1'b0;
    end else if (accept) begin
      valid <= 1'b1;
      local_waiting_q <= !(accept_lookup && !accept_address_error);
    end else if (move) begin
      valid <= 1'b0;
      local_waiting_q <= 1'b0;
    end
  end

  assign local_waiting = local_waiting_q;

  assign move = valid && !hold;

  // Decode the opcode, classified as it was accepted
  assign config_packet = config_q;
  assign bank_request = bank_request_q;
  assign local_response = !bank_request_q;
  assign allocating = allocating_q;

  always_comb begin
    if (config_packet) begin
      error_code = sf_pkg::ST_OK;
    end else if (!lookup_opcode) begin
      error_code = sf_pkg::ST_OPCODE_ERROR;
    end else if (address_error) begin
      error_code = sf_pkg::ST_ADDR_ERROR;
    end else begin
      error_code = sf_pkg::ST_OK;
    end
  end

  assign bank = bank_q;
  assign op = opcode_q[2:0];
  assign cluster = core_q[6:3];
  assign set = addr[7:0];
  assign tag = addr[37:8];

  // Hash core, opcode and page into the signature
  logic [39:0] page;

  assign page = addr[45:6];
  assign sig = page[11:0] ^ page[23:12] ^ page[35:24] ^ {8'h00, page[39:36]} ^ {core_q, 5'b0} ^ {8'h00, opcode_q};

endmodule
