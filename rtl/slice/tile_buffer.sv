// Tile buffer

module tile_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_valid,
  input  logic         store_buffer,
  input  logic [5:0]   store_word,
  input  logic [511:0] store_data,

  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [5:0]   read_word,
  output logic         read_granted,
  output logic [511:0] read_data
);

  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic         enable_a;
  logic         enable_b;
  logic [5:0]   address_a;
  logic [5:0]   address_b;
  logic [511:0] out_a;
  logic [511:0] out_b;
  logic         read_a_q;
  logic         read_b_q;
  logic [511:0] data_q;

  // Port arbitration
  // A store always wins, because the compress path cannot wait. The drain retries the word.
  assign write_a = store_valid && !store_buffer;
  assign write_b = store_valid && store_buffer;
  assign read_a = read_valid && !read_buffer && !write_a;
  assign read_b = read_valid && read_buffer && !write_b;
  assign read_granted = read_a || read_b;

  assign enable_a = write_a || read_a;
  assign enable_b = write_b || read_b;
  assign address_a = write_a ? store_word : read_word;
  assign address_b = write_b ? store_word : read_word;

  // Tile A
  fakeram7_64x256 u_ram_a0 (
    .clk     (clk),
    .ce_in   (enable_a),
    .we_in   (write_a),
    .addr_in (address_a),
    .wd_in   (store_data[255:0]),
    .rd_out  (out_a[255:0])
  );

  fakeram7_64x256 u_ram_a1 (
    .clk     (clk),
    .ce_in   (enable_a),
    .we_in   (write_a),
    .addr_in (address_a),
    .wd_in   (store_data[511:256]),
    .rd_out  (out_a[511:256])
  );

  // Tile B
  fakeram7_64x256 u_ram_b0 (
    .clk     (clk),
    .ce_in   (enable_b),
    .we_in   (write_b),
    .addr_in (address_b),
    .wd_in   (store_data[255:0]),
    .rd_out  (out_b[255:0])
  );

  fakeram7_64x256 u_ram_b1 (
    .clk     (clk),
    .ce_in   (enable_b),
    .we_in   (write_b),
    .addr_in (address_b),
    .wd_in   (store_data[511:256]),
    .rd_out  (out_b[511:256])
  );

  // Track reads in the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a_q <= 1'b0;
      read_b_q <= 1'b0;
    end else begin
      read_a_q <= read_a;
      read_b_q <= read_b;
    end
  end

  // Register the macro outputs
  // Only the buffer select stands between a macro and this register.
  always_ff @(posedge clk) begin
    if (read_a_q || read_b_q) begin
      data_q <= read_b_q ? out_b : out_a;
    end
  end

  assign read_data = data_q;

endmodule
