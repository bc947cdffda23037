// Reset synchronizer

module ce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // Sample the port reset like data, so assertion and release both follow the clock
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    sync_rst_n  <= first_stage;
  end

endmodule
