// Entry update by one operation

module sf_bank_entry_update
  import sf_pkg::*;
(
  input  logic [2:0]          op,
  input  logic [3:0]          cluster,
  input  logic [CLUSTERS-1:0] old_presence,
  input  logic [1:0]          old_state,
  output logic [CLUSTERS-1:0] new_presence,
  output logic [1:0]          new_state,
  output logic                write
);

  logic [CLUSTERS-1:0] cluster_bit;
  logic                has_bit;
  logic                only_bit;

  assign cluster_bit = CLUSTERS'(1) << cluster;
  assign has_bit = |(old_presence & cluster_bit);
  assign only_bit = (old_presence & ~cluster_bit) == '0;

  // Apply the operation; write only when the entry changes
  always_comb begin
    new_presence = old_presence;
    new_state = old_state;
    write = 1'b0;
    case (op)
      BOP_READ_SHARED: begin
        new_presence = old_presence | cluster_bit;
        new_state = only_bit ? STATE_EXCLUSIVE : STATE_SHARED;
        write = !has_bit || (old_state != (only_bit ? STATE_EXCLUSIVE : STATE_SHARED));
      end
      BOP_READ_UNIQUE: begin
        new_presence = cluster_bit;
        new_state = STATE_EXCLUSIVE;
        write = !has_bit || !only_bit || (old_state != STATE_EXCLUSIVE);
      end
      BOP_EVICT: begin
        new_presence = old_presence & ~cluster_bit;
        new_state = only_bit ? STATE_INVALID : old_state;
        write = has_bit;
      end
      BOP_INVALIDATE: begin
        new_presence = '0;
        new_state = STATE_INVALID;
        write = 1'b1;
      end
      default: begin
        write = 1'b0;
      end
    endcase
  end

endmodule
