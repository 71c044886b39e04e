// SEC-DED encoder, Hsiao (55,48) code

module sf_bank_ecc_encode
  import sf_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0]  data,
  output logic [ENTRY_CHECK_W-1:0] check
);

  // Data bits covered by one check bit
  function automatic logic [ENTRY_DATA_W-1:0] row_mask(input int row);
    int found;
    int weight;
    row_mask = '0;
    found = 0;
    for (int value = 1; value < (1 << ENTRY_CHECK_W); value++) begin
      weight = 0;
      for (int position = 0; position < ENTRY_CHECK_W; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if ((weight == 3 || weight == 5) && found < ENTRY_DATA_W) begin
        row_mask[found] = ((value >> row) & 1) == 1;
        found = found + 1;
      end
    end
  endfunction

  for (genvar row = 0; row < ENTRY_CHECK_W; row++) begin : g_row
    localparam logic [ENTRY_DATA_W-1:0] MASK = row_mask(row);
    assign check[row] = ^(data & MASK);
  end

endmodule
