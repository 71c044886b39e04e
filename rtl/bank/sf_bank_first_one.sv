// Lowest set bit

module sf_bank_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  // Mark every bit that has a set bit beneath it
  assign below[0] = 1'b0;

  for (genvar index = 1; index < WIDTH; index++) begin : g_below
    assign below[index] = |request[index-1:0];
  end

  assign first = request & ~below;

endmodule
