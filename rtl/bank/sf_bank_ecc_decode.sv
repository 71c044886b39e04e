// SEC-DED decoder, Hsiao (55,48) code

module sf_bank_ecc_decode
  import sf_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0]  read_data,
  input  logic [ENTRY_CHECK_W-1:0] syndrome,
  output logic [ENTRY_DATA_W-1:0]  data,
  output logic                     error_single,
  output logic                     error_double
);

  // Check-bit pattern of one data bit
  function automatic logic [ENTRY_CHECK_W-1:0] column(input int index);
    int found;
    int weight;
    column = '0;
    found = 0;
    for (int value = 1; value < (1 << ENTRY_CHECK_W); value++) begin
      weight = 0;
      for (int position = 0; position < ENTRY_CHECK_W; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 3 || weight == 5) begin
        if (found == index) begin
          column = value[ENTRY_CHECK_W-1:0];
        end
        found = found + 1;
      end
    end
  endfunction

  logic [ENTRY_DATA_W-1:0]  flip;
  logic                     check_bit_error;
  logic                     odd_weight;

  // Locate a data bit error
  for (genvar index = 0; index < ENTRY_DATA_W; index++) begin : g_flip
    localparam logic [ENTRY_CHECK_W-1:0] COLUMN = column(index);
    assign flip[index] = syndrome == COLUMN;
  end

  // Locate a check bit error
  always_comb begin
    check_bit_error = 1'b0;
    for (int position = 0; position < ENTRY_CHECK_W; position++) begin
      check_bit_error = check_bit_error | (syndrome == (ENTRY_CHECK_W'(1) << position));
    end
  end

  assign odd_weight = ^syndrome;
  assign data = read_data ^ flip;
  assign error_single = odd_weight & (check_bit_error | (|flip));
  assign error_double = (|syndrome) & ~error_single;

endmodule
