// Initialization sweep

module sf_bank_init
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  output logic [SET_W-1:0] address,
  output logic             done
);

  logic [SET_W:0] count;

  // Step through every set once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!count[SET_W]) begin
      count <= count + 1'b1;
    end
  end

  assign active = rst_n && !count[SET_W];
  assign address = count[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= count[SET_W];
    end
  end

endmodule
