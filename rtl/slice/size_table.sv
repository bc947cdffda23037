// Size-table cache

module size_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  input  logic [25:0]  lookup_index,
  output logic         result_valid,
  output logic         result_hit,
  output logic [127:0] result_codes,

  input  logic         write_valid,
  output logic         write_ready,
  input  logic [25:0]  write_index,
  input  logic [127:0] write_codes,
  output logic         write_idle,

  input  logic         invalidate
);

  localparam int SECTORS = 32;
  localparam int ENTRIES = 256;
  localparam int TAG_W = 18;

  logic [TAG_W-1:0] tags [SECTORS];
  logic [ENTRIES-1:0] valid;

  logic         pending;
  logic [25:0]  pending_index;
  logic [127:0] pending_codes;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;

  logic         look_q;
  logic [25:0]  look_index_q;
  logic         look_hit;
  logic         hit_q;
  logic         data_q;
  logic [127:0] out_codes;
  logic         result_valid_q;
  logic         result_hit_q;
  logic [127:0] codes_q;

  logic         performing;
  logic [4:0]   write_sector;
  logic [TAG_W-1:0] write_tag;
  logic         sector_live;
  logic         tag_change;

  assign write_ready = !pending;
  assign write_idle = !pending;
  assign performing = ram_enable && ram_write;
  assign write_sector = pending_index[7:3];
  assign write_tag = pending_index[25:8];

  // Hold one write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (write_valid && !pending) begin
      pending <= 1'b1;
    end else if (performing) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && !pending) begin
      pending_index <= write_index;
      pending_codes <= write_codes;
    end
  end

  // Choose the next bank access
  // A lookup takes the banks first and a waiting write goes in the next free cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else if (lookup_valid) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
    end else if (pending && !performing) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      ram_address <= lookup_index[7:0];
    end else if (pending && !performing) begin
      ram_address <= pending_index[7:0];
    end
  end

  // Banks
  fakeram_256x64 u_bank0 (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (pending_codes[63:0]),
    .rd_out  (out_codes[63:0])
  );

  fakeram_256x64 u_bank1 (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (pending_codes[127:64]),
    .rd_out  (out_codes[127:64])
  );

  // Update tags and valid bits
  // They change on the edge that writes the banks, so a lookup in that cycle still sees the old tag.
  // A new tag clears the other entries of its sector, which matters only while one of them is valid.
  assign sector_live = |valid[{write_sector, 3'd0} +: 8];
  assign tag_change = sector_live && tags[write_sector] != write_tag;

  always_ff @(posedge clk) begin
    if (performing) begin
      tags[write_sector] <= write_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
    end else if (performing) begin
      if (tag_change) begin
        for (int entry = 0; entry < 8; entry++) begin
          valid[{write_sector, entry[2:0]}] <= (entry[2:0] == pending_index[2:0]);
        end
      end else begin
        valid[pending_index[7:0]] <= 1'b1;
      end
    end
  end

  // Decide hit or miss in the bank cycle
  assign look_hit = valid[look_index_q[7:0]] && (tags[look_index_q[7:3]] == look_index_q[25:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_q <= 1'b0;
      data_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      look_q <= lookup_valid;
      data_q <= look_q;
      result_valid_q <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      look_index_q <= lookup_index;
    end
  end

  always_ff @(posedge clk) begin
    if (look_q) begin
      hit_q <= look_hit;
    end
  end

  // Register the bank outputs
  always_ff @(posedge clk) begin
    if (data_q) begin
      codes_q <= out_codes;
      result_hit_q <= hit_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result_hit = result_hit_q;
  assign result_codes = codes_q;

endmodule
