// Spine clocks and resets

module spine_clock
  import ce_pkg::*;
(
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              rst_n,
  input  logic              ring_rst_n,
  output logic              core_clk,
  output logic              ring_tree_clk,
  output logic              core_rst_n,
  output logic              ring_reset_n,
  output logic [SLICES-1:0] tap_rst_n,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] tcmd_pending,
  input  logic [SLICES-1:0] tdone_valid,
  input  logic [SLICES-1:0] ring_wake,
  input  logic [SLICES-1:0] generator_busy,
  input  logic [SLICES-1:0] report_busy,
  input  logic [SLICES-1:0] token_arriving,
  output logic [SLICES-1:0] slice_enable,
  output logic [SLICES-1:0] segment_enable,
  output logic [SLICES-1:0] slice_clk,
  output logic [SLICES-1:0] segment_clk
);

  logic              ring_running;
  logic [SLICES-1:0] ring_running_tap;
  logic [SLICES-1:0] ring_wake_seen;

  // Root clock muxes
  ce_clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  ce_clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_tree_clk)
  );

  // Reset synchronizers
  ce_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  ce_reset_sync u_ring_reset_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  // Ring reset on the core trunk
  ce_sync u_ring_running_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ring_reset_n),
    .sync_out (ring_running)
  );

  // Wake requests of the slice ring nodes
  ce_sync #(
    .WIDTH (SLICES)
  ) u_ring_wake_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ring_wake),
    .sync_out (ring_wake_seen)
  );

  // Reset pipelines along the spine, one stage per slice tap
  always_ff @(posedge core_clk) begin
    tap_rst_n        <= {tap_rst_n[SLICES-2:0], core_rst_n};
    ring_running_tap <= {ring_running_tap[SLICES-2:0], ring_running};
  end

  // Gate enables, each registered at its tap on the trunk
  always_ff @(posedge core_clk) begin
    slice_enable   <= slice_busy | tcmd_pending | tdone_valid | ring_wake_seen | ~tap_rst_n | ~ring_running_tap;
    segment_enable <= generator_busy | report_busy | token_arriving | tdone_valid | ~tap_rst_n;
  end

  // Gates at the taps
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_tap
    ce_clock_gate u_slice_gate (
      .clk         (core_clk),
      .enable      (slice_enable[slice]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[slice])
    );

    ce_clock_gate u_segment_gate (
      .clk         (core_clk),
      .enable      (segment_enable[slice]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[slice])
    );
  end

endmodule
