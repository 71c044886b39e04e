// Bank testbench at six ways

`timescale 1ns/1ps

module sf_bank_six_ways_tb;

  // Refuse a build at another way count
  initial begin
    if (sf_pkg::WAYS != 6) begin
      $display("BENCH FAIL bench built at %0d ways, expected 6", sf_pkg::WAYS);
      $finish;
    end
    $display("bank built at %0d ways", sf_pkg::WAYS);
  end

  sf_bank_tb bench ();

endmodule
