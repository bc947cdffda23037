// Top ring node and registers

module top_ring
  import ce_pkg::*;
  import top_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  output logic               ring_in_ready,
  input  logic [7:0]         ring_in_data,
  output logic               slice_ring_valid,
  output logic [7:0]         slice_ring_data,
  input  logic               return_valid,
  input  logic [7:0]         return_data,
  output logic               ring_out_valid,
  output logic [7:0]         ring_out_data,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_flight,
  input  logic               completion_taken,
  output logic [7:0]         enable_copy,
  output logic [TABLE_W-1:0] table_base_copy,
  output logic               copies_loaded
);

  // Cycles after the ring reset until every node synchronizer has settled
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  localparam int CONFIG_W = 2 + 8 + TABLE_W;

  logic                ready;
  logic [2:0]          settle_count;
  logic                in_valid;
  logic [7:0]          in_data;
  logic [7:0]          address;
  logic [39:0]         read_data;
  logic [1:0]          read_status;
  logic [1:0]          write_status;
  logic                write_active;
  logic                write_valid;
  logic [39:0]         write_data;
  logic [7:0]          enable;
  logic [TABLE_W-1:0]  table_base;
  logic                loaded_seen;
  logic                in_flight_seen;
  logic                config_busy;
  logic                config_start;
  logic [CONFIG_W-1:0] config_data;
  logic                config_valid;
  logic [CONFIG_W-1:0] config_copy;
  logic [31:0]         desc_done;
  logic [31:0]         desc_done_copy;
  logic                ring_running;
  logic                update_dirty;
  logic                update_busy;
  logic                update_start;
  logic                copy_valid;
  logic [31:0]         copy_data;
  logic                write_enable;
  logic                write_table_base;

  // Input ready after reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_count <= 3'd0;
      ready        <= 1'b0;
    end else begin
      if (settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 3'd1;
      end
      ready <= settle_count == SETTLE_CYCLES;
    end
  end

  // Close the port in the first cycle of the synchronized reset
  assign ring_in_ready = ready & ring_rst_n;

  // Port stages
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid       <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      in_valid       <= ring_in_valid & ready;
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data       <= ring_in_data;
    ring_out_data <= return_data;
  end

  // Ring node
  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (slice_ring_valid),
    .out_data     (slice_ring_data),
    .address      (address),
    .read_data    (read_data),
    .read_status  (read_status),
    .write_status (write_status),
    .write_active (write_active),
    .write_valid  (write_valid),
    .write_data   (write_data)
  );

  // Core state as seen by the ring. The loaded flag resets to 1, because a
  // reload started by a ring reset alone would overwrite the core copies.
  ce_sync #(
    .RESET_VALUE (1'b1)
  ) u_loaded_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (copies_loaded),
    .sync_out (loaded_seen)
  );

  ce_sync u_in_flight_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (in_flight),
    .sync_out (in_flight_seen)
  );

  // Register reads
  always_comb begin
    read_data   = 40'd0;
    read_status = RING_ST_DONE;
    case (address)
      ADDR_ENABLE:     read_data[7:0]  = enable;
      ADDR_TABLE_BASE: read_data[39:4] = table_base;
      ADDR_STATUS:     read_data[2:0]  = {config_busy, in_flight_seen, ~loaded_seen};
      ADDR_DESC_DONE:  read_data[31:0] = desc_done_copy;
      default:         read_status     = RING_ST_NO_REG;
    endcase
  end

  // Register writes
  always_comb begin
    if (address != ADDR_ENABLE && address != ADDR_TABLE_BASE) begin
      write_status = RING_ST_NO_REG;
    end else if (!loaded_seen || config_busy) begin
      write_status = RING_ST_REFUSED;
    end else begin
      write_status = RING_ST_DONE;
    end
  end

  assign write_enable     = write_valid & (address == ADDR_ENABLE);
  assign write_table_base = write_valid & (address == ADDR_TABLE_BASE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable     <= ENABLE_RESET;
      table_base <= '0;
    end else begin
      if (write_enable) begin
        enable <= write_data[7:0];
      end
      if (write_table_base) begin
        table_base <= write_data[39:4];
      end
    end
  end

  // Configuration to the core, after a write or when the core asks for a
  // reload. A write carries only its own register, because the other one may
  // differ from its core copy after a ring reset. A reload carries both and
  // waits for a write frame in progress.
  assign config_start = write_valid | (~loaded_seen & ~write_active);

  always_comb begin
    config_data = {2'b11, enable, table_base};
    if (write_enable) begin
      config_data = {2'b10, write_data[7:0], table_base};
    end
    if (write_table_base) begin
      config_data = {2'b01, enable, write_data[39:4]};
    end
  end

  ce_crossing #(
    .WIDTH (CONFIG_W)
  ) u_config_crossing (
    .send_clk      (ring_clk),
    .send_rst_n    (ring_rst_n),
    .send_start    (config_start),
    .send_data     (config_data),
    .send_busy     (config_busy),
    .receive_clk   (clk),
    .receive_rst_n (rst_n),
    .receive_valid (config_valid),
    .receive_data  (config_copy)
  );

  // Core copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_copy     <= ENABLE_RESET;
      table_base_copy <= '0;
      copies_loaded   <= 1'b0;
    end else if (config_valid) begin
      if (config_copy[CONFIG_W-1]) begin
        enable_copy <= config_copy[TABLE_W +: 8];
      end
      if (config_copy[CONFIG_W-2]) begin
        table_base_copy <= config_copy[TABLE_W-1:0];
      end
      // A write that lands after a core reset loads one copy only, so the
      // core still asks for a reload of both
      copies_loaded <= copies_loaded | (config_copy[CONFIG_W-1] & config_copy[CONFIG_W-2]);
    end
  end

  // Completion counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done <= 32'd0;
    end else if (completion_taken) begin
      desc_done <= desc_done + 32'd1;
    end
  end

  // Ring reset as seen by the core
  ce_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  // Send the counter after every change and after a ring reset
  assign update_start = update_dirty & ~update_busy & ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_dirty <= 1'b1;
    end else begin
      update_dirty <= completion_taken | ~ring_running | (update_dirty & ~update_start);
    end
  end

  ce_crossing #(
    .WIDTH (32)
  ) u_update_crossing (
    .send_clk      (clk),
    .send_rst_n    (rst_n),
    .send_start    (update_start),
    .send_data     (desc_done),
    .send_busy     (update_busy),
    .receive_clk   (ring_clk),
    .receive_rst_n (ring_rst_n),
    .receive_valid (copy_valid),
    .receive_data  (copy_data)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      desc_done_copy <= 32'd0;
    end else if (copy_valid) begin
      desc_done_copy <= copy_data;
    end
  end

endmodule
