// Sampler row forwarding from the write queue

module sf_bank_row_forward
  import sf_pkg::*;
#(
  parameter int SLOTS = WRITE_QUEUE_DEPTH,
  parameter int ROW_W = (SIG_W + 2) * WAYS
) (
  input  logic [SET_W-1:0]            request_set,
  input  logic [ROW_W-1:0]                read_row,
  input  logic [SLOTS-1:0]            slot_alive,
  input  logic [SLOTS-1:0][SET_W-1:0] slot_set,
  input  logic [SLOTS-1:0]            slot_sampler,
  input  logic [SLOTS-1:0][ROW_W-1:0]     slot_row,
  output logic [ROW_W-1:0]                row
);

  // Take the newest queued row of this set, else the macro's row
  always_comb begin
    row = read_row;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_alive[slot] && slot_sampler[slot] && (slot_set[slot] == request_set)) begin
        row = slot_row[slot];
      end
    end
  end

endmodule
