// Tile address generator of one slice

module tile_generator
  import ce_pkg::*;
  import top_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              token_valid,
  input  dispatch_token_t   token,
  input  logic              slice_enable,
  input  logic              segment_enable,
  output logic              tcmd_valid,
  input  logic              tcmd_ready,
  output logic [TCMD_W-1:0] tcmd_data,
  output logic              busy,
  output logic              credit
);

  localparam logic [2:0] SLICE_INDEX = 3'(INDEX);

  typedef struct packed {
    logic               invalidate;
    logic               tiles;
    logic               expand;
    logic [4:0]         slot;
    logic [7:0]         mask;
    logic [COUNT_W-1:0] count;
    logic [2:0]         offset;
    logic [27:0]        source;
    logic [27:0]        destination;
    logic [TABLE_W-1:0] table_index;
    logic [LOCAL_W-1:0] local_index;
  } start_t;

  logic   [2:0]         offset;
  logic                 local_carry;
  start_t               start;
  start_t               waiting;
  logic                 waiting_valid;
  logic                 load;
  logic                 invalidate_pending;
  logic                 tiles_pending;
  logic                 expand;
  logic   [1:0]         kind;
  logic   [4:0]         slot;
  logic   [7:0]         mask;
  logic   [27:0]        source;
  logic   [27:0]        destination;
  logic   [LOCAL_W-1:0] local_index;
  logic   [TABLE_W-1:0] table_index;
  logic   [COUNT_W-1:0] tile_index;
  logic   [COUNT_W-1:0] count;
  logic   [COUNT_W-1:0] next_index;
  logic                 more_tiles;
  logic                 accept;
  logic                 last;
  logic                 credit_pending;

  // First tile of this slice: T0 + offset is the first T with T mod 6 = INDEX
  always_comb begin
    if (SLICE_INDEX >= token.first_slice) begin
      offset      = SLICE_INDEX - token.first_slice;
      local_carry = 1'b0;
    end else begin
      offset      = SLICE_INDEX + 3'd6 - token.first_slice;
      local_carry = 1'b1;
    end
  end

  assign start.invalidate  = token.invalidate;
  assign start.tiles       = COUNT_W'(offset) < token.count;
  assign start.expand      = token.expand;
  assign start.slot        = token.slot;
  assign start.mask        = token.mask;
  assign start.count       = token.count;
  assign start.offset      = offset;
  assign start.source      = token.source + 28'(offset);
  assign start.destination = token.destination + 28'(offset);
  assign start.table_index = token.first_table + TABLE_W'(offset);
  assign start.local_index = token.first_local + LOCAL_W'(local_carry);

  // Waiting entry with the start values, taken from the spine stage
  assign load = ~tcmd_valid & waiting_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (token_valid) begin
      waiting_valid <= 1'b1;
    end else if (load) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      waiting <= start;
    end
  end

  // Handshake, qualified by the slice gate
  assign accept     = tcmd_valid & tcmd_ready & slice_enable;
  assign next_index = tile_index + COUNT_W'(SLICES);
  assign more_tiles = next_index < count;
  assign last       = invalidate_pending ? ~tiles_pending : ~more_tiles;

  // Command state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      tiles_pending      <= 1'b0;
    end else if (load) begin
      invalidate_pending <= waiting.invalidate;
      tiles_pending      <= waiting.tiles;
    end else if (accept && invalidate_pending) begin
      invalidate_pending <= 1'b0;
    end else if (accept && !more_tiles) begin
      tiles_pending <= 1'b0;
    end
  end

  assign tcmd_valid = invalidate_pending | tiles_pending;

  // Addresses, stepped by one tile of this slice per command
  always_ff @(posedge clk) begin
    if (load) begin
      expand      <= waiting.expand;
      kind        <= waiting.invalidate ? KIND_INVALIDATE : {1'b0, waiting.expand};
      slot        <= waiting.slot;
      mask        <= waiting.mask;
      count       <= waiting.count;
      tile_index  <= COUNT_W'(waiting.offset);
      source      <= waiting.source;
      destination <= waiting.destination;
      table_index <= waiting.table_index;
      local_index <= waiting.local_index;
    end else if (accept && invalidate_pending) begin
      kind <= {1'b0, expand};
    end else if (accept) begin
      tile_index  <= next_index;
      source      <= source + 28'(SLICES);
      destination <= destination + 28'(SLICES);
      table_index <= table_index + TABLE_W'(SLICES);
      local_index <= local_index + LOCAL_W'(1);
    end
  end

  assign tcmd_data = {table_index, local_index, destination, source, mask, slot, kind};

  // Credit back to the west end for each finished descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 1'b0;
    end else begin
      credit_pending <= accept & last;
    end
  end

  // The credit is read on the trunk, so it counts only in a cycle whose edge
  // reaches this segment and clears it
  assign credit = credit_pending & segment_enable;
  assign busy   = tcmd_valid | waiting_valid | credit_pending;

endmodule
