// Compressor slice

module ce_slice
  import ce_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               ring_clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out,

  // Tile commands and reports
  input  logic               tcmd_valid,
  output logic               tcmd_ready,
  input  logic [TCMD_W-1:0]  tcmd_data,
  output logic               tdone_valid,
  input  logic               tdone_ready,
  output logic [TDONE_W-1:0] tdone_data,
  output logic               slice_busy,
  output logic               ring_wake,

  // Register ring
  input  logic               ring_in_valid,
  input  logic [7:0]         ring_in_data,
  output logic               ring_out_valid,
  output logic [7:0]         ring_out_data,

  // AXI write address
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [39:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,

  // AXI write data
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [511:0]       axi_wdata,
  output logic [63:0]        axi_wstrb,
  output logic               axi_wlast,

  // AXI write response
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [3:0]         axi_bid,
  input  logic [1:0]         axi_bresp,

  // AXI read address
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,

  // AXI read data
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [3:0]         axi_rid,
  input  logic [511:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Size table
  logic         lookup_valid;
  logic [25:0]  lookup_index;
  logic         result_valid;
  logic         result_hit;
  logic [127:0] result_codes;
  logic         cache_write_valid;
  logic         cache_write_ready;
  logic [25:0]  cache_write_index;
  logic [127:0] cache_write_codes;
  logic         cache_write_idle;
  logic         cache_invalidate;

  // Read side
  logic         data_read_valid;
  logic         data_read_taken;
  logic [27:0]  data_read_tile;
  logic [7:0]   data_read_length;
  logic         table_read_valid;
  logic         table_read_taken;
  logic [35:0]  table_read_address;
  logic         arrival_data;
  logic         read_ready;
  logic         read_allow;
  logic         head_valid;
  logic         head_table;
  logic         head_error;
  logic [511:0] head_data;
  logic         head_take;

  // Compress path
  logic         compress_beat_valid;
  logic         compress_beat_first;
  logic [7:0]   compress_mask;
  logic         compress_buffer;
  logic         store_valid;
  logic         store_buffer;
  logic [5:0]   store_word;
  logic [511:0] store_data;
  logic         tile_done;
  logic         tile_done_buffer;
  logic [127:0] tile_codes;
  logic [12:0]  tile_length;
  logic [6:0]   tile_beats;

  // Fill expander
  logic         expand_tile_valid;
  logic         expand_tile_ready;
  logic [127:0] expand_tile_codes;
  logic         expand_beat_valid;
  logic         expand_beat_ready;
  logic         expand_valid;
  logic         expand_ready;
  logic [511:0] expand_data;
  logic         expand_last;

  // Write side
  logic         unit_valid;
  logic         unit_taken;
  logic [1:0]   unit_kind;
  logic [27:0]  unit_tile;
  logic [6:0]   unit_beats;
  logic [5:0]   unit_tail;
  logic         unit_buffer;
  logic [35:0]  unit_table;
  logic [127:0] unit_codes;
  logic         write_busy;
  logic         write_expand;
  logic [5:0]   write_count;
  logic         early_drain;
  logic         early_buffer;
  logic         drain_active;
  logic         drain_buffer;
  logic [6:0]   drain_count;
  logic [6:0]   drain_left;
  logic         drain_finish;
  logic         buffer_read_valid;
  logic         buffer_read_buffer;
  logic [5:0]   buffer_read_word;
  logic         buffer_read_granted;
  logic [511:0] buffer_read_data;
  logic         response_valid;
  logic         response_table;
  logic         response_error;

  // Ring events
  logic         update_pending;
  logic [2:0]   error_event;
  logic         compress_done;
  logic         expand_done;

  tile_ctrl u_tile_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tcmd_valid          (tcmd_valid),
    .tcmd_ready          (tcmd_ready),
    .tcmd_data           (tcmd_data),
    .tdone_valid         (tdone_valid),
    .tdone_ready         (tdone_ready),
    .tdone_data          (tdone_data),
    .update_pending      (update_pending),
    .slice_busy          (slice_busy),
    .error_event         (error_event),
    .compress_done       (compress_done),
    .expand_done         (expand_done),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_codes        (result_codes),
    .cache_write_valid   (cache_write_valid),
    .cache_write_ready   (cache_write_ready),
    .cache_write_index   (cache_write_index),
    .cache_write_codes   (cache_write_codes),
    .cache_write_idle    (cache_write_idle),
    .cache_invalidate    (cache_invalidate),
    .data_read_valid     (data_read_valid),
    .data_read_taken     (data_read_taken),
    .data_read_tile      (data_read_tile),
    .data_read_length    (data_read_length),
    .table_read_valid    (table_read_valid),
    .table_read_taken    (table_read_taken),
    .table_read_address  (table_read_address),
    .arrival_data        (arrival_data),
    .read_ready          (read_ready),
    .read_allow          (read_allow),
    .head_valid          (head_valid),
    .head_table          (head_table),
    .head_error          (head_error),
    .head_data           (head_data),
    .head_take           (head_take),
    .compress_beat_valid (compress_beat_valid),
    .compress_beat_first (compress_beat_first),
    .compress_mask       (compress_mask),
    .compress_buffer     (compress_buffer),
    .tile_done           (tile_done),
    .tile_done_buffer    (tile_done_buffer),
    .tile_codes          (tile_codes),
    .tile_length         (tile_length),
    .tile_beats          (tile_beats),
    .expand_tile_valid   (expand_tile_valid),
    .expand_tile_ready   (expand_tile_ready),
    .expand_tile_codes   (expand_tile_codes),
    .expand_beat_valid   (expand_beat_valid),
    .expand_beat_ready   (expand_beat_ready),
    .unit_valid          (unit_valid),
    .unit_taken          (unit_taken),
    .unit_kind           (unit_kind),
    .unit_tile           (unit_tile),
    .unit_beats          (unit_beats),
    .unit_tail           (unit_tail),
    .unit_buffer         (unit_buffer),
    .unit_table          (unit_table),
    .unit_codes          (unit_codes),
    .write_busy          (write_busy),
    .write_expand        (write_expand),
    .write_count         (write_count),
    .early_drain         (early_drain),
    .early_buffer        (early_buffer),
    .drain_active        (drain_active),
    .drain_buffer        (drain_buffer),
    .drain_count         (drain_count),
    .drain_left          (drain_left),
    .drain_finish        (drain_finish),
    .response_valid      (response_valid),
    .response_table      (response_table),
    .response_error      (response_error)
  );

  slice_axi u_slice_axi (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .data_read_valid     (data_read_valid),
    .data_read_taken     (data_read_taken),
    .data_read_tile      (data_read_tile),
    .data_read_length    (data_read_length),
    .table_read_valid    (table_read_valid),
    .table_read_taken    (table_read_taken),
    .table_read_address  (table_read_address),
    .arrival_data        (arrival_data),
    .read_ready          (read_ready),
    .read_allow          (read_allow),
    .head_valid          (head_valid),
    .head_table          (head_table),
    .head_error          (head_error),
    .head_data           (head_data),
    .head_take           (head_take),
    .unit_valid          (unit_valid),
    .unit_taken          (unit_taken),
    .unit_kind           (unit_kind),
    .unit_tile           (unit_tile),
    .unit_beats          (unit_beats),
    .unit_tail           (unit_tail),
    .unit_buffer         (unit_buffer),
    .unit_table          (unit_table),
    .unit_codes          (unit_codes),
    .write_busy          (write_busy),
    .write_expand        (write_expand),
    .write_count         (write_count),
    .early_drain         (early_drain),
    .early_buffer        (early_buffer),
    .done_valid          (tile_done),
    .done_beats          (tile_beats),
    .drain_active        (drain_active),
    .drain_buffer        (drain_buffer),
    .drain_count         (drain_count),
    .drain_left          (drain_left),
    .drain_finish        (drain_finish),
    .buffer_read_valid   (buffer_read_valid),
    .buffer_read_buffer  (buffer_read_buffer),
    .buffer_read_word    (buffer_read_word),
    .buffer_read_granted (buffer_read_granted),
    .buffer_read_data    (buffer_read_data),
    .expand_valid        (expand_valid),
    .expand_ready        (expand_ready),
    .expand_data         (expand_data),
    .expand_last         (expand_last),
    .response_valid      (response_valid),
    .response_table      (response_table),
    .response_error      (response_error)
  );

  tile_buffer u_tile_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .store_valid  (store_valid),
    .store_buffer (store_buffer),
    .store_word   (store_word),
    .store_data   (store_data),
    .read_valid   (buffer_read_valid),
    .read_buffer  (buffer_read_buffer),
    .read_word    (buffer_read_word),
    .read_granted (buffer_read_granted),
    .read_data    (buffer_read_data)
  );

  size_table u_size_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_codes (result_codes),
    .write_valid  (cache_write_valid),
    .write_ready  (cache_write_ready),
    .write_index  (cache_write_index),
    .write_codes  (cache_write_codes),
    .write_idle   (cache_write_idle),
    .invalidate   (cache_invalidate)
  );

  compress_path #(
    .LANES (LANES)
  ) u_compress_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (compress_beat_valid),
    .beat_data        (head_data),
    .beat_first       (compress_beat_first),
    .enc_mask         (compress_mask),
    .beat_buffer      (compress_buffer),
    .store_valid      (store_valid),
    .store_buffer     (store_buffer),
    .store_word       (store_word),
    .store_data       (store_data),
    .tile_done        (tile_done),
    .tile_done_buffer (tile_done_buffer),
    .tile_codes       (tile_codes),
    .tile_length      (tile_length),
    .tile_beats       (tile_beats)
  );

  fill_expander u_fill_expander (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (expand_tile_valid),
    .tile_ready (expand_tile_ready),
    .tile_codes (expand_tile_codes),
    .beat_valid (expand_beat_valid),
    .beat_ready (expand_beat_ready),
    .beat_data  (head_data),
    .out_valid  (expand_valid),
    .out_ready  (expand_ready),
    .out_data   (expand_data),
    .out_last   (expand_last)
  );

  slice_ring u_slice_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_wake      (ring_wake),
    .clk            (clk),
    .rst_n          (rst_n),
    .error_event    (error_event),
    .compress_done  (compress_done),
    .expand_done    (expand_done),
    .update_pending (update_pending)
  );

endmodule
