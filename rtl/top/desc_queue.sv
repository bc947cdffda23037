// Descriptor queue and decode

module desc_queue
  import ce_pkg::*;
  import top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [127:0]       desc_data,
  input  logic [7:0]         enable_copy,
  input  logic [TABLE_W-1:0] table_base_copy,
  input  logic               copies_loaded,
  input  logic [SLOT_W-1:0]  next_slot,
  input  logic               table_full,
  input  logic               table_empty,
  input  logic               completions_pending,
  input  logic [SLICES-1:0]  credit_available,
  output logic               issue_valid,
  output dispatch_token_t    issue_token,
  output logic [SLICES-1:0]  issue_target,
  output logic               alloc_valid,
  output logic [7:0]         alloc_tag,
  output logic               alloc_expand,
  output logic [COUNT_W-1:0] alloc_count,
  output logic [3:0]         alloc_status,
  output logic               in_flight
);

  localparam int DEPTH      = 4;
  localparam int POINTER_W  = $clog2(DEPTH);
  localparam int DIGITS     = 7;
  localparam int DIVISION_STEPS      = 4;

  typedef struct packed {
    logic [1:0]         opcode;
    logic               fence;
    logic               invalidate;
    logic [7:0]         tag;
    logic [COUNT_W-1:0] count;
    logic [27:0]        source;
    logic [27:0]        destination;
    logic               reserved;
    logic [7:0]         mask;
    logic [TABLE_W-1:0] table_base;
  } queued_t;

  logic                    ready;
  logic                    in_valid;
  logic    [127:0]         in_data;
  queued_t                 in_entry;
  queued_t                 entries [DEPTH];
  logic    [POINTER_W:0]   write_pointer;
  logic    [POINTER_W:0]   read_pointer;
  logic    [POINTER_W:0]   used;
  logic    [POINTER_W+1:0] committed;
  logic                    fifo_empty;
  logic                    pop;

  queued_t               head;
  logic    [27:0]        head_first;
  queued_t               current;
  logic                  decode_busy;
  logic    [2:0]         decode_step;
  logic                  decoded;
  logic    [28:0]        source_end;
  logic    [28:0]        destination_end;
  logic    [TABLE_W-1:0] first_table;
  logic                  bad_format;
  logic                  overlapping;
  logic    [27:0]        dividend;
  logic    [LOCAL_W-1:0] quotient;
  logic    [1:0]         remainder;
  logic                  first_lsb;
  logic    [27:0]        dividend_next;
  logic    [LOCAL_W-1:0] quotient_next;
  logic    [1:0]         remainder_next;
  logic    [2:0]         first_slice;
  logic    [SLICES-1:0]  target;
  logic                  format_error;
  logic                  overlap;
  logic                  rejected;
  logic                  issue;

  // Port stage. The data register samples every cycle, so desc_valid meets
  // only the valid flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= desc_data;
  end

  // Close the port in the first cycle of the synchronized reset
  assign desc_ready = ready & rst_n;

  // Fields, with the reserved bits folded into one flag
  assign in_entry.opcode      = in_data[1:0];
  assign in_entry.fence       = in_data[2];
  assign in_entry.invalidate  = in_data[3];
  assign in_entry.tag         = in_data[15:8];
  assign in_entry.count       = in_data[28:16];
  assign in_entry.source      = in_data[59:32];
  assign in_entry.destination = in_data[91:64];
  assign in_entry.reserved    = |{in_data[127:92], in_data[63:60], in_data[31:29], in_data[7:4]};

  // Each descriptor keeps the core copies of ENABLE and TABLE_BASE from the
  // cycle after it is taken, so a ring write applies to the descriptors taken
  // after its crossing and to no earlier one
  assign in_entry.mask        = enable_copy;
  assign in_entry.table_base  = table_base_copy;

  // Descriptor FIFO
  assign used       = write_pointer - read_pointer;
  assign fifo_empty = used == '0;
  assign pop        = ~fifo_empty & ~decode_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_pointer[POINTER_W-1:0]] <= in_entry;
    end
  end

  // The ready register counts a descriptor that may be taken in this cycle,
  // since desc_valid arrives too late to be used here
  assign committed = (POINTER_W+2)'(used) + (POINTER_W+2)'(in_valid) + (POINTER_W+2)'(ready) - (POINTER_W+2)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= copies_loaded & ~table_full & (committed < (POINTER_W+2)'(DEPTH));
    end
  end

  // Division of T0 by 6, as T0[27:1] by 3, seven digits a cycle
  always_comb begin
    dividend_next  = dividend;
    quotient_next  = quotient;
    remainder_next = remainder;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] partial;
      logic       quotient_bit;
      partial        = {remainder_next, dividend_next[27]};
      quotient_bit   = partial >= 3'd3;
      remainder_next = 2'(partial - (quotient_bit ? 3'd3 : 3'd0));
      quotient_next  = {quotient_next[LOCAL_W-2:0], quotient_bit};
      dividend_next  = {dividend_next[26:0], 1'b0};
    end
  end

  // Decode steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_busy <= 1'b0;
      decode_step <= 3'd0;
      decoded     <= 1'b0;
    end else if (pop) begin
      decode_busy <= 1'b1;
      decode_step <= 3'd0;
      decoded     <= 1'b0;
    end else if (issue) begin
      decode_busy <= 1'b0;
      decoded     <= 1'b0;
    end else if (decode_busy && !decoded) begin
      decode_step <= decode_step + 3'd1;
      decoded     <= decode_step == 3'(DIVISION_STEPS);
    end
  end

  // Decode the head. The compressed side is the destination of a compress
  // and the source of an expand.
  assign head       = entries[read_pointer[POINTER_W-1:0]];
  assign head_first = head.opcode[0] ? head.source : head.destination;

  always_ff @(posedge clk) begin
    if (pop) begin
      current    <= head;
      dividend   <= {1'b0, head_first[27:1]};
      first_lsb  <= head_first[0];
      quotient   <= '0;
      remainder  <= '0;
    end else if (decode_busy && decode_step < 3'(DIVISION_STEPS)) begin
      dividend   <= dividend_next;
      quotient   <= quotient_next;
      remainder  <= remainder_next;
    end
  end

  // Range ends and the first table index
  always_ff @(posedge clk) begin
    if (decode_busy && decode_step == 3'd0) begin
      source_end      <= {1'b0, current.source} + 29'(current.count);
      destination_end <= {1'b0, current.destination} + 29'(current.count);
      first_table     <= current.table_base + TABLE_W'(current.opcode[0] ? current.source : current.destination);
    end
  end

  // Format and overlap checks
  assign format_error = current.opcode[1]
                      | current.reserved
                      | (current.count == '0)
                      | (current.count > COUNT_W'(MAX_TILES))
                      | (source_end[28] & (|source_end[27:0]))
                      | (destination_end[28] & (|destination_end[27:0]));

  // A compress with S = D compresses each tile in place
  assign overlap = ({1'b0, current.source} < destination_end)
                 & ({1'b0, current.destination} < source_end)
                 & ~((current.opcode == OP_COMPRESS) & (current.source == current.destination));

  always_ff @(posedge clk) begin
    if (decode_busy && decode_step == 3'd1) begin
      bad_format  <= format_error;
      overlapping <= overlap;
    end
  end

  // Slices with work: every one for an invalidate, else those that the first
  // tiles reach
  assign first_slice = {remainder, first_lsb};

  always_ff @(posedge clk) begin
    if (decode_busy && decode_step == 3'(DIVISION_STEPS)) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [2:0] offset;
        offset        = 3'(slice) >= first_slice ? 3'(slice) - first_slice : 3'(slice) + 3'd6 - first_slice;
        target[slice] <= current.invalidate | (COUNT_W'(offset) < current.count);
      end
    end
  end

  // Issue in order: a fence waits for an empty table, and a descriptor with
  // tiles waits for a credit of every slice it reaches
  assign rejected = bad_format | overlapping;
  assign issue    = decoded
                  & ~table_full
                  & (~current.fence | table_empty)
                  & (rejected | ((credit_available | ~target) == '1));

  assign issue_valid              = issue & ~rejected;
  assign issue_token.invalidate   = current.invalidate;
  assign issue_token.expand       = current.opcode[0];
  assign issue_token.slot         = next_slot;
  assign issue_token.mask         = current.mask;
  assign issue_token.source       = current.source;
  assign issue_token.destination  = current.destination;
  assign issue_token.count        = current.count;
  assign issue_token.first_slice  = first_slice;
  assign issue_token.first_local  = quotient;
  assign issue_token.first_table  = first_table;
  assign issue_target             = target;

  assign alloc_valid  = issue;
  assign alloc_tag    = current.tag;
  assign alloc_expand = current.opcode[0];
  assign alloc_count  = rejected ? '0 : current.count;
  assign alloc_status = bad_format ? ST_BAD_DESC : (overlapping ? ST_OVERLAP : ST_DONE);

  // Register the busy flag, since the ring domain synchronizes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= in_valid | ~fifo_empty | decode_busy | completions_pending;
    end
  end

endmodule
