// Slice ring node and registers

module slice_ring
  import ce_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_wake,
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] error_event,
  input  logic       compress_done,
  input  logic       expand_done,
  output logic       update_pending
);

  localparam logic [7:0] ADDR_ERR_STATUS       = 8'd0;
  localparam logic [7:0] ADDR_TILES_COMPRESSED = 8'd1;
  localparam logic [7:0] ADDR_TILES_EXPANDED   = 8'd2;

  localparam int UPDATE_W = 3 + 32 + 32;

  logic [7:0]          address;
  logic [39:0]         read_data;
  logic [1:0]          read_status;
  logic [1:0]          write_status;
  logic                write_valid;
  logic [39:0]         write_data;
  logic                core_running;
  logic                clear_busy;
  logic                clear_valid;
  logic [2:0]          clear_mask;
  logic                copy_valid;
  logic [UPDATE_W-1:0] copy_data;
  logic [2:0]          error_copy;
  logic [31:0]         compressed_copy;
  logic [31:0]         expanded_copy;
  logic [2:0]          error_status;
  logic [31:0]         tiles_compressed;
  logic [31:0]         tiles_expanded;
  logic                ring_running;
  logic                update_dirty;
  logic                update_busy;
  logic                update_start;
  logic                core_change;

  // Ring node
  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .address      (address),
    .read_data    (read_data),
    .read_status  (read_status),
    .write_status (write_status),
    .write_active (),
    .write_valid  (write_valid),
    .write_data   (write_data)
  );

  // Core reset as seen by the ring
  ce_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  // Register reads
  always_comb begin
    read_data   = 40'd0;
    read_status = RING_ST_DONE;
    case (address)
      ADDR_ERR_STATUS:       read_data[2:0]  = error_copy;
      ADDR_TILES_COMPRESSED: read_data[31:0] = compressed_copy;
      ADDR_TILES_EXPANDED:   read_data[31:0] = expanded_copy;
      default:               read_status     = RING_ST_NO_REG;
    endcase
  end

  // Register writes
  always_comb begin
    if (address != ADDR_ERR_STATUS) begin
      write_status = RING_ST_NO_REG;
    end else if (!core_running || clear_busy) begin
      write_status = RING_ST_REFUSED;
    end else begin
      write_status = RING_ST_DONE;
    end
  end

  // Error clear to the core
  ce_crossing #(
    .WIDTH (3)
  ) u_clear_crossing (
    .send_clk      (ring_clk),
    .send_rst_n    (ring_rst_n),
    .send_start    (write_valid),
    .send_data     (write_data[2:0]),
    .send_busy     (clear_busy),
    .receive_clk   (clk),
    .receive_rst_n (rst_n),
    .receive_valid (clear_valid),
    .receive_data  (clear_mask)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_wake <= 1'b0;
    end else begin
      ring_wake <= clear_busy;
    end
  end

  // Core registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status     <= 3'd0;
      tiles_compressed <= 32'd0;
      tiles_expanded   <= 32'd0;
    end else begin
      error_status <= (error_status & ~(clear_mask & {3{clear_valid}})) | error_event;
      if (compress_done) begin
        tiles_compressed <= tiles_compressed + 32'd1;
      end
      if (expand_done) begin
        tiles_expanded <= tiles_expanded + 32'd1;
      end
    end
  end

  // Ring reset as seen by the core
  ce_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  // Send the core values again after every change and after a ring reset,
  // which clears the ring copies but not the core values
  assign core_change  = |error_event | compress_done | expand_done | clear_valid | ~ring_running;
  assign update_start = update_dirty & ~update_busy & ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_dirty <= 1'b1;
    end else begin
      update_dirty <= core_change | (update_dirty & ~update_start);
    end
  end

  assign update_pending = update_dirty | update_busy;

  // Core values to the ring
  ce_crossing #(
    .WIDTH (UPDATE_W)
  ) u_update_crossing (
    .send_clk      (clk),
    .send_rst_n    (rst_n),
    .send_start    (update_start),
    .send_data     ({error_status, tiles_compressed, tiles_expanded}),
    .send_busy     (update_busy),
    .receive_clk   (ring_clk),
    .receive_rst_n (ring_rst_n),
    .receive_valid (copy_valid),
    .receive_data  (copy_data)
  );

  // Ring copies
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      error_copy      <= 3'd0;
      compressed_copy <= 32'd0;
      expanded_copy   <= 32'd0;
    end else if (copy_valid) begin
      error_copy      <= copy_data[66:64];
      compressed_copy <= copy_data[63:32];
      expanded_copy   <= copy_data[31:0];
    end
  end

endmodule
