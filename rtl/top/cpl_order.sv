// Completion order table

module cpl_order
  import ce_pkg::*;
  import top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES-1:0]              tap_rst_n,
  input  logic [SLICES-1:0]              segment_clk,
  input  logic [SLICES-1:0]              slice_enable,
  input  logic [SLICES-1:0]              segment_enable,
  input  logic                           alloc_valid,
  input  logic [7:0]                     alloc_tag,
  input  logic                           alloc_expand,
  input  logic [COUNT_W-1:0]             alloc_count,
  input  logic [3:0]                     alloc_status,
  output logic [SLOT_W-1:0]              next_slot,
  output logic                           table_full,
  output logic                           table_empty,
  output logic                           completions_pending,
  input  logic [SLICES-1:0]              tdone_valid,
  output logic [SLICES-1:0]              tdone_ready,
  input  logic [SLICES-1:0][TDONE_W-1:0] tdone_data,
  output logic [SLICES-1:0]              report_busy,
  output logic                           cpl_valid,
  input  logic                           cpl_ready,
  output logic [31:0]                    cpl_data,
  output logic                           completion_taken
);

  localparam int ENTRIES = 1 << SLOT_W;

  logic [SLICES-1:0]              hold_valid;
  logic [SLICES-1:0][TDONE_W-1:0] hold_data;
  logic [SLICES-1:0]              take;
  logic [SLICES-1:0]              lane_valid;
  logic [SLICES-1:0][TDONE_W-1:0] lane_data;

  logic [SLOT_W:0]    head;
  logic [SLOT_W:0]    tail;
  logic [COUNT_W-1:0] entry_count  [ENTRIES];
  logic [3:0]         entry_status [ENTRIES];
  logic [BEATS_W-1:0] entry_beats  [ENTRIES];
  logic [7:0]         entry_tag    [ENTRIES];
  logic [ENTRIES-1:0] entry_expand;
  logic [ENTRIES-1:0] entry_done;

  logic               read_valid;
  logic [SLOT_W-1:0]  read_slot;
  logic [2:0]         read_tile_status;
  logic [6:0]         read_tile_beats;
  logic [COUNT_W-1:0] read_count;
  logic [3:0]         read_status;
  logic [BEATS_W-1:0] read_beats;

  logic               write_valid;
  logic [SLOT_W-1:0]  write_slot;
  logic [COUNT_W-1:0] write_count;
  logic [3:0]         write_status;
  logic [BEATS_W-1:0] write_beats;

  logic               forward;
  logic [COUNT_W-1:0] operand_count;
  logic [3:0]         operand_status;
  logic [BEATS_W-1:0] operand_beats;
  logic [COUNT_W-1:0] update_count;
  logic [3:0]         update_status;
  logic [BEATS_W-1:0] update_beats;

  logic [SLOT_W-1:0] head_slot;
  logic              retire;
  logic              out_valid;

  // Tile-done registers above each slice, on the segment clock
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_hold
    logic capture;

    // The slice ticks only where its gate enable is high, and this register
    // only where the segment's is
    assign tdone_ready[slice] = ~hold_valid[slice] & segment_enable[slice];
    assign capture            = tdone_valid[slice] & tdone_ready[slice] & slice_enable[slice];

    always_ff @(posedge segment_clk[slice]) begin
      if (!tap_rst_n[slice]) begin
        hold_valid[slice] <= 1'b0;
      end else if (capture) begin
        hold_valid[slice] <= 1'b1;
      end else if (take[slice]) begin
        hold_valid[slice] <= 1'b0;
      end
    end

    always_ff @(posedge segment_clk[slice]) begin
      if (capture) begin
        hold_data[slice] <= tdone_data[slice];
      end
    end

    assign report_busy[slice] = hold_valid[slice];
  end

  // Report lane westward on the trunk. A report enters at its tap when the
  // slot arriving from the east is empty.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
    logic               east_valid;
    logic [TDONE_W-1:0] east_data;

    if (slice == SLICES - 1) begin : g_last
      assign east_valid = 1'b0;
      assign east_data  = '0;
    end else begin : g_inner
      assign east_valid = lane_valid[slice+1];
      assign east_data  = lane_data[slice+1];
    end

    assign take[slice] = hold_valid[slice] & segment_enable[slice] & ~east_valid;

    always_ff @(posedge clk) begin
      if (!tap_rst_n[slice]) begin
        lane_valid[slice] <= 1'b0;
      end else begin
        lane_valid[slice] <= east_valid | take[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (east_valid) begin
        lane_data[slice] <= east_data;
      end else if (take[slice]) begin
        lane_data[slice] <= hold_data[slice];
      end
    end
  end

  // Table pointers
  assign next_slot           = tail[SLOT_W-1:0];
  assign head_slot           = head[SLOT_W-1:0];
  assign table_empty         = head == tail;
  assign table_full          = (head[SLOT_W-1:0] == tail[SLOT_W-1:0]) & (head[SLOT_W] != tail[SLOT_W]);
  assign completions_pending = ~table_empty | out_valid;

  // Read the entry of the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      read_slot        <= lane_data[0][TDONE_SLOT_LSB +: SLOT_W];
      read_tile_status <= lane_data[0][TDONE_STAT_LSB +: 3];
      read_tile_beats  <= lane_data[0][TDONE_BEATS_LSB +: 7];
      read_count       <= entry_count[lane_data[0][TDONE_SLOT_LSB +: SLOT_W]];
      read_status      <= entry_status[lane_data[0][TDONE_SLOT_LSB +: SLOT_W]];
      read_beats       <= entry_beats[lane_data[0][TDONE_SLOT_LSB +: SLOT_W]];
    end
  end

  // Update, forwarding the previous write to the same entry
  assign forward        = write_valid & (write_slot == read_slot);
  assign operand_count  = forward ? write_count : read_count;
  assign operand_status = forward ? write_status : read_status;
  assign operand_beats  = forward ? write_beats : read_beats;

  always_comb begin
    update_count  = operand_count - COUNT_W'(1);
    update_status = operand_status;
    update_beats  = operand_beats;
    if ({1'b0, read_tile_status} > operand_status) begin
      update_status = {1'b0, read_tile_status};
    end
    // A failed tile counts no beats
    if (read_tile_status == 3'd0) begin
      update_beats = operand_beats + BEATS_W'(read_tile_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_slot   <= read_slot;
      write_count  <= update_count;
      write_status <= update_status;
      write_beats  <= update_beats;
    end
  end

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocate;
    logic report;

    assign allocate = alloc_valid & (tail[SLOT_W-1:0] == SLOT_W'(entry));
    assign report   = read_valid & (read_slot == SLOT_W'(entry));

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_count[entry]  <= alloc_count;
        entry_status[entry] <= alloc_status;
        entry_beats[entry]  <= '0;
        entry_tag[entry]    <= alloc_tag;
        entry_expand[entry] <= alloc_expand;
      end else if (report) begin
        entry_count[entry]  <= update_count;
        entry_status[entry] <= update_status;
        entry_beats[entry]  <= update_beats;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_done[entry] <= 1'b0;
      end else if (allocate) begin
        entry_done[entry] <= alloc_count == '0;
      end else if (report) begin
        entry_done[entry] <= update_count == '0;
      end
    end
  end

  // Retire the head entry into the port register
  assign retire = ~table_empty & entry_done[head_slot] & ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      if (retire) begin
        head <= head + 1'b1;
      end
    end
  end

  // Completion port stage. Only the valid flag sees cpl_ready, because the
  // data is loaded while the stage is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      completion_taken <= 1'b0;
    end else begin
      completion_taken <= out_valid & cpl_ready;
      if (retire) begin
        out_valid <= 1'b1;
      end else if (cpl_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      cpl_data <= {entry_expand[head_slot], entry_beats[head_slot], entry_status[head_slot], entry_tag[head_slot]};
    end
  end

  // Close the port in the first cycle of the synchronized reset
  assign cpl_valid = out_valid & rst_n;

endmodule
