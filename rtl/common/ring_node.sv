// Register ring node

module ring_node
  import ce_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [7:0]  address,
  input  logic [39:0] read_data,
  input  logic [1:0]  read_status,
  input  logic [1:0]  write_status,
  output logic        write_active,
  output logic        write_valid,
  output logic [39:0] write_data
);

  logic [2:0]  byte_index;
  logic        taken;
  logic        read_frame;
  logic [39:0] data_shift;
  logic        hops_byte;
  logic        register_byte;
  logic        command_byte;
  logic        data_byte;
  logic        last_byte;
  logic        command_read;
  logic [1:0]  command_status;
  logic [7:0]  response;

  // Byte position
  assign hops_byte     = byte_index == 3'd0;
  assign register_byte = byte_index == 3'd1;
  assign command_byte  = byte_index == 3'd2;
  assign data_byte     = byte_index >= 3'd3;
  assign last_byte     = byte_index == 3'd7;

  // Answer for the addressed register
  assign command_read   = in_data[0];
  assign command_status = command_read ? read_status : write_status;

  // Rewrite the byte
  always_comb begin
    response = in_data;
    if (hops_byte) begin
      if (in_data == 8'd0) begin
        response = 8'd255;
      end else if (in_data != 8'd255) begin
        response = in_data - 8'd1;
      end
    end else if (command_byte && taken) begin
      response = {4'd0, command_status, 1'b1, command_read};
    end else if (data_byte && taken && read_frame) begin
      response = data_shift[7:0];
    end
  end

  // Frame state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index   <= 3'd0;
      taken        <= 1'b0;
      read_frame   <= 1'b0;
      write_active <= 1'b0;
      write_valid  <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      out_valid   <= in_valid;
      write_valid <= 1'b0;
      if (in_valid) begin
        byte_index <= byte_index + 3'd1;
        if (hops_byte) begin
          taken <= in_data == 8'd0;
        end
        if (command_byte && taken) begin
          read_frame   <= command_read;
          write_active <= ~command_read & (write_status == RING_ST_DONE);
        end
        if (last_byte) begin
          write_active <= 1'b0;
          write_valid  <= write_active;
        end
      end
    end
  end

  // Bytes, address and data
  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      out_data <= response;
    end
    if (in_valid && register_byte) begin
      address <= in_data;
    end
    if (in_valid && taken && command_byte) begin
      data_shift <= read_data;
    end else if (in_valid && taken && data_byte) begin
      data_shift <= {in_data, data_shift[39:8]};
    end
  end

  assign write_data = data_shift;

endmodule
