// Re-reference predictor

module sf_pred (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              lkp0_valid,
  input  logic [sf_pkg::SIG_W-1:0]  lkp0_sig,
  input  logic              lkp1_valid,
  input  logic [sf_pkg::SIG_W-1:0]  lkp1_sig,

  output logic              prd0_valid,
  output logic [sf_pkg::CTR_W-1:0]  prd0_ctr,
  output logic              prd1_valid,
  output logic [sf_pkg::CTR_W-1:0]  prd1_ctr,

  input  logic              trn0_valid,
  input  logic [sf_pkg::SIG_W-1:0]  trn0_sig,
  input  logic              trn0_up,
  input  logic              trn1_valid,
  input  logic [sf_pkg::SIG_W-1:0]  trn1_sig,
  input  logic              trn1_up,
  input  logic              trn2_valid,
  input  logic [sf_pkg::SIG_W-1:0]  trn2_sig,
  input  logic              trn2_up,
  input  logic              trn3_valid,
  input  logic [sf_pkg::SIG_W-1:0]  trn3_sig,
  input  logic              trn3_up,

  input  logic              cfg_clear,
  output logic              cfg_busy
);

  // Scan chains are stitched in layout
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Register the reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Sweep every row to the initial counter value
  logic       sweep_q;
  logic [6:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_q || cfg_clear) begin
      sweep_q <= 1'b1;
      sweep_row_q <= 7'd0;
    end else if (sweep_q) begin
      sweep_q <= (sweep_row_q != 7'd127);
      sweep_row_q <= sweep_row_q + 7'd1;
    end
  end

  // Register training events, dropped while sweeping
  logic [3:0]             event_valid_q;
  logic [3:0][sf_pkg::SIG_W-1:0]  event_sig_q;
  logic [3:0]             event_up_q;
  logic                   event_accept;

  assign event_accept = rst_q && !sweep_q && !cfg_clear;

  always_ff @(posedge clk) begin
    if (!event_accept) begin
      event_valid_q <= '0;
    end else begin
      event_valid_q <= {trn3_valid, trn2_valid, trn1_valid, trn0_valid};
    end
  end

  always_ff @(posedge clk) begin
    event_sig_q <= {trn3_sig, trn2_sig, trn1_sig, trn0_sig};
    event_up_q <= {trn3_up, trn2_up, trn1_up, trn0_up};
  end

  // Merge events of one cycle by row
  logic [3:0]            row_leader;
  logic [3:0][3:0]       row_member;
  logic [3:0][6:0]       event_row;
  logic [3:0][3:0]       event_slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      event_row[i] = event_sig_q[i][10:4];
      event_slot[i] = event_sig_q[i][3:0];
      row_leader[i] = event_valid_q[i];
      for (int j = 0; j < 4; j++) begin
        row_member[i][j] = event_valid_q[j] && (event_sig_q[j][11:4] == event_sig_q[i][11:4]) && (j >= i);
        if ((j < i) && event_valid_q[j] && (event_sig_q[j][11:4] == event_sig_q[i][11:4])) begin
          row_leader[i] = 1'b0;
        end
      end
    end
  end

  // Steer row updates to the lane of their half
  logic [3:0] push_low;
  logic [3:0] push_high;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_low[i] = row_leader[i] && !event_sig_q[i][11];
      push_high[i] = row_leader[i] && event_sig_q[i][11];
    end
  end

  // Lookups claim read ports first
  logic lookup0_low;
  logic lookup0_high;
  logic lookup1_low;
  logic lookup1_high;

  assign lookup0_low = lkp0_valid && !lkp0_sig[11];
  assign lookup0_high = lkp0_valid && lkp0_sig[11];
  assign lookup1_low = lkp1_valid && !lkp1_sig[11];
  assign lookup1_high = lkp1_valid && lkp1_sig[11];

  // Counter memories, copy 0 for port 0 and copy 1 for port 1
  logic [63:0] ctr0_lo_rdata;
  logic [63:0] ctr0_hi_rdata;
  logic [63:0] ctr1_lo_rdata;
  logic [63:0] ctr1_hi_rdata;

  logic        low_read0;
  logic        low_read1;
  logic [6:0]  low_read_row;
  logic        low_write;
  logic [6:0]  low_write_row;
  logic [63:0] low_write_data;
  logic [63:0] low_write_mask;
  logic        low_busy;

  logic        high_read0;
  logic        high_read1;
  logic [6:0]  high_read_row;
  logic        high_write;
  logic [6:0]  high_write_row;
  logic [63:0] high_write_data;
  logic [63:0] high_write_mask;
  logic        high_busy;

  logic        lane_flush;

  assign lane_flush = !rst_q || cfg_clear;

  sf_pred_lane u_lane_lo (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .flush      (lane_flush),
    .push_valid (push_low),
    .push_row   (event_row),
    .push_member(row_member),
    .event_slot (event_slot),
    .event_up   (event_up_q),
    .port_free0 (!lookup0_low),
    .port_free1 (!lookup1_low),
    .read0      (low_read0),
    .read1      (low_read1),
    .read_row   (low_read_row),
    .read_data0 (ctr0_lo_rdata),
    .read_data1 (ctr1_lo_rdata),
    .write_valid(low_write),
    .write_row  (low_write_row),
    .write_data (low_write_data),
    .write_mask (low_write_mask),
    .busy       (low_busy)
  );

  sf_pred_lane u_lane_hi (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .flush      (lane_flush),
    .push_valid (push_high),
    .push_row   (event_row),
    .push_member(row_member),
    .event_slot (event_slot),
    .event_up   (event_up_q),
    .port_free0 (!lookup0_high),
    .port_free1 (!lookup1_high),
    .read0      (high_read0),
    .read1      (high_read1),
    .read_row   (high_read_row),
    .read_data0 (ctr0_hi_rdata),
    .read_data1 (ctr1_hi_rdata),
    .write_valid(high_write),
    .write_row  (high_write_row),
    .write_data (high_write_data),
    .write_mask (high_write_mask),
    .busy       (high_busy)
  );

  // Select read addresses and writes per memory
  localparam logic [63:0] INIT_ROW = {16{1'b0, sf_pkg::COUNTER_INIT}};

  logic        ren0_lo;
  logic        ren0_hi;
  logic        ren1_lo;
  logic        ren1_hi;
  logic [6:0]  raddr0_lo;
  logic [6:0]  raddr0_hi;
  logic [6:0]  raddr1_lo;
  logic [6:0]  raddr1_hi;
  logic        wen_lo;
  logic        wen_hi;
  logic [6:0]  waddr_lo;
  logic [6:0]  waddr_hi;
  logic [63:0] wdata_lo;
  logic [63:0] wdata_hi;
  logic [63:0] wmask_lo;
  logic [63:0] wmask_hi;

  assign ren0_lo = !test_mode && (lookup0_low || low_read0);
  assign ren0_hi = !test_mode && (lookup0_high || high_read0);
  assign ren1_lo = !test_mode && (lookup1_low || low_read1);
  assign ren1_hi = !test_mode && (lookup1_high || high_read1);
  assign raddr0_lo = lookup0_low ? lkp0_sig[10:4] : low_read_row;
  assign raddr0_hi = lookup0_high ? lkp0_sig[10:4] : high_read_row;
  assign raddr1_lo = lookup1_low ? lkp1_sig[10:4] : low_read_row;
  assign raddr1_hi = lookup1_high ? lkp1_sig[10:4] : high_read_row;

  assign wen_lo = !test_mode && (sweep_q || low_write);
  assign wen_hi = !test_mode && (sweep_q || high_write);
  assign waddr_lo = sweep_q ? sweep_row_q : low_write_row;
  assign waddr_hi = sweep_q ? sweep_row_q : high_write_row;
  assign wdata_lo = sweep_q ? INIT_ROW : low_write_data;
  assign wdata_hi = sweep_q ? INIT_ROW : high_write_data;
  assign wmask_lo = sweep_q ? '1 : low_write_mask;
  assign wmask_hi = sweep_q ? '1 : high_write_mask;

  sf_rf_128x64 u_ctr0_lo (
    .clk  (clk),
    .ren  (ren0_lo),
    .raddr(raddr0_lo),
    .rdata(ctr0_lo_rdata),
    .wen  (wen_lo),
    .waddr(waddr_lo),
    .wdata(wdata_lo),
    .wmask(wmask_lo)
  );

  sf_rf_128x64 u_ctr0_hi (
    .clk  (clk),
    .ren  (ren0_hi),
    .raddr(raddr0_hi),
    .rdata(ctr0_hi_rdata),
    .wen  (wen_hi),
    .waddr(waddr_hi),
    .wdata(wdata_hi),
    .wmask(wmask_hi)
  );

  sf_rf_128x64 u_ctr1_lo (
    .clk  (clk),
    .ren  (ren1_lo),
    .raddr(raddr1_lo),
    .rdata(ctr1_lo_rdata),
    .wen  (wen_lo),
    .waddr(waddr_lo),
    .wdata(wdata_lo),
    .wmask(wmask_lo)
  );

  sf_rf_128x64 u_ctr1_hi (
    .clk  (clk),
    .ren  (ren1_hi),
    .raddr(raddr1_hi),
    .rdata(ctr1_hi_rdata),
    .wen  (wen_hi),
    .waddr(waddr_hi),
    .wdata(wdata_hi),
    .wmask(wmask_hi)
  );

  // Remember which memory each lookup read
  logic       lookup0_valid_q;
  logic       lookup0_high_q;
  logic [3:0] lookup0_slot_q;
  logic       lookup1_valid_q;
  logic       lookup1_high_q;
  logic [3:0] lookup1_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lookup0_valid_q <= 1'b0;
      lookup1_valid_q <= 1'b0;
    end else begin
      lookup0_valid_q <= lkp0_valid;
      lookup1_valid_q <= lkp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup0_high_q <= lkp0_sig[11];
    lookup0_slot_q <= lkp0_sig[3:0];
    lookup1_high_q <= lkp1_sig[11];
    lookup1_slot_q <= lkp1_sig[3:0];
  end

  // Register the predictions
  logic [63:0] lookup0_row;
  logic [63:0] lookup1_row;

  assign lookup0_row = lookup0_high_q ? ctr0_hi_rdata : ctr0_lo_rdata;
  assign lookup1_row = lookup1_high_q ? ctr1_hi_rdata : ctr1_lo_rdata;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prd0_valid <= 1'b0;
      prd0_ctr <= '0;
      prd1_valid <= 1'b0;
      prd1_ctr <= '0;
    end else begin
      prd0_valid <= lookup0_valid_q;
      prd1_valid <= lookup1_valid_q;
      if (lookup0_valid_q) begin
        prd0_ctr <= lookup0_row[{lookup0_slot_q, 2'b00} +: sf_pkg::CTR_W];
      end
      if (lookup1_valid_q) begin
        prd1_ctr <= lookup1_row[{lookup1_slot_q, 2'b00} +: sf_pkg::CTR_W];
      end
    end
  end

  assign cfg_busy = sweep_q || (event_valid_q != 4'd0) || low_busy || high_busy;

endmodule
