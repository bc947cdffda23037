// Slice scan shift testbench

`timescale 1ns/1ps

module ce_slice_scan_tb;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          cycles;

  // Both clock pins see the shift clock, as under the top's clock muxes
  ce_slice dut (
    .clk           (shift_clk),
    .ring_clk      (shift_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tcmd_valid    (1'b0),
    .tcmd_data     ('0),
    .tdone_ready   (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .axi_awready   (1'b0),
    .axi_wready    (1'b0),
    .axi_bvalid    (1'b0),
    .axi_bid       ('0),
    .axi_bresp     ('0),
    .axi_arready   (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0)
  );

  // Shift random bits, one line per cycle
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1400;
    $display("scan shift: ce_slice, %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      shift_clk = 1'b1;
      #5;
      shift_clk = 1'b0;
      #1;
      if (cycle % 500 == 499) $display("scan shift: %0d cycles shifted", cycle + 1);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
