// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 8;
  localparam int RANDOM_BITS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int longest;
  int marker;
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // Find where the output first differs from the flushed background
  function automatic int first_change(int chain, logic background);
    for (int cycle = marker + 1; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== background) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    marker = longest + MARGIN;
    cycles = marker + 1 + RANDOM_BITS + longest + MARGIN;

    // Build a flush of zeros, one marker, random bits and zeros again
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == marker) begin
          sent[chain][cycle] = 1'b1;
        end else if (cycle > marker && cycle <= marker + RANDOM_BITS) begin
          sent[chain][cycle] = 1'($urandom);
        end else begin
          sent[chain][cycle] = 1'b0;
        end
      end
    end
    $display("shifting %0d chains for %0d cycles, longest chain %0d flops in the netlist", CHAINS, cycles, longest);

    // Shift with scan_en and test_mode high, sampling each output before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN_BIT[chain]];
        scan_in[CHAIN_BIT[chain]] = sent[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
      end
    end

    // Measure each chain and compare the whole stream
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic background;
      int change;
      int length;
      int wrong;
      int first_wrong;
      string note;

      background = seen[chain][marker];
      length = -1;
      wrong = 0;
      first_wrong = -1;
      note = "";
      if ($isunknown(background)) begin
        note = $sformatf("scan_out unknown after %0d flush cycles", marker);
      end else begin
        change = first_change(chain, background);
        if (change < 0) begin
          note = "the marker never reached scan_out";
        end else if ($isunknown(seen[chain][change])) begin
          note = $sformatf("scan_out unknown at cycle %0d", change);
        end else begin
          length = change - marker;
          for (int cycle = length; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ background)) begin
              wrong++;
              if (first_wrong < 0) begin
                first_wrong = cycle;
              end
            end
          end
          if (wrong > 0) begin
            note = $sformatf("%0d wrong bits, the first at cycle %0d", wrong, first_wrong);
          end else if (length != CHAIN_LENGTH[chain]) begin
            note = $sformatf("length %0d, but the netlist has %0d", length, CHAIN_LENGTH[chain]);
          end else if (background != CHAIN_INVERTS[chain]) begin
            note = "polarity differs from the netlist";
          end
        end
      end
      $display("SCAN CHAIN %0d length=%0d netlist=%0d inverting=%0d %s result=%s", CHAIN_BIT[chain], length,
               CHAIN_LENGTH[chain], background, (note == "") ? "" : {"(", note, ")"}, (note == "") ? "PASS" : "FAIL");
      failures += (note != "");
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
