// Top scan shift testbench

`timescale 1ns/1ps

module ce_top_scan_tb;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          cycles;

  // Test mode puts the shift clock on both clock roots
  ce_top dut (
    .clk            (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (1'b0),
    .desc_data      ('0),
    .cpl_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .axi0_awready   (1'b0),
    .axi0_wready    (1'b0),
    .axi0_bvalid    (1'b0),
    .axi0_bid       ('0),
    .axi0_bresp     ('0),
    .axi0_arready   (1'b0),
    .axi0_rvalid    (1'b0),
    .axi0_rid       ('0),
    .axi0_rdata     ('0),
    .axi0_rresp     ('0),
    .axi0_rlast     (1'b0),
    .axi1_awready   (1'b0),
    .axi1_wready    (1'b0),
    .axi1_bvalid    (1'b0),
    .axi1_bid       ('0),
    .axi1_bresp     ('0),
    .axi1_arready   (1'b0),
    .axi1_rvalid    (1'b0),
    .axi1_rid       ('0),
    .axi1_rdata     ('0),
    .axi1_rresp     ('0),
    .axi1_rlast     (1'b0),
    .axi2_awready   (1'b0),
    .axi2_wready    (1'b0),
    .axi2_bvalid    (1'b0),
    .axi2_bid       ('0),
    .axi2_bresp     ('0),
    .axi2_arready   (1'b0),
    .axi2_rvalid    (1'b0),
    .axi2_rid       ('0),
    .axi2_rdata     ('0),
    .axi2_rresp     ('0),
    .axi2_rlast     (1'b0),
    .axi3_awready   (1'b0),
    .axi3_wready    (1'b0),
    .axi3_bvalid    (1'b0),
    .axi3_bid       ('0),
    .axi3_bresp     ('0),
    .axi3_arready   (1'b0),
    .axi3_rvalid    (1'b0),
    .axi3_rid       ('0),
    .axi3_rdata     ('0),
    .axi3_rresp     ('0),
    .axi3_rlast     (1'b0),
    .axi4_awready   (1'b0),
    .axi4_wready    (1'b0),
    .axi4_bvalid    (1'b0),
    .axi4_bid       ('0),
    .axi4_bresp     ('0),
    .axi4_arready   (1'b0),
    .axi4_rvalid    (1'b0),
    .axi4_rid       ('0),
    .axi4_rdata     ('0),
    .axi4_rresp     ('0),
    .axi4_rlast     (1'b0),
    .axi5_awready   (1'b0),
    .axi5_wready    (1'b0),
    .axi5_bvalid    (1'b0),
    .axi5_bid       ('0),
    .axi5_bresp     ('0),
    .axi5_arready   (1'b0),
    .axi5_rvalid    (1'b0),
    .axi5_rid       ('0),
    .axi5_rdata     ('0),
    .axi5_rresp     ('0),
    .axi5_rlast     (1'b0)
  );

  // Shift random bits, one line per cycle
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
    $display("scan shift: ce_top, %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #1;
      if (cycle % 1000 == 999) $display("scan shift: %0d cycles shifted", cycle + 1);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
