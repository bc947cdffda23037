// Engine constants

package ce_pkg;

  // Geometry
  localparam int SLICES       = 6;
  localparam int LINE_BYTES   = 128;
  localparam int BEAT_BYTES   = 64;
  localparam int TILE_LINES   = 32;
  localparam int TILE_BEATS   = 64;
  localparam int ADDR_W       = 40;
  localparam int TILE_W       = 28;
  localparam int LOCAL_W      = 26;
  localparam int AXI_ID_W     = 4;

  // AXI IDs
  localparam logic [3:0] AXI_ID_DATA  = 4'd0;
  localparam logic [3:0] AXI_ID_TABLE = 4'd1;

  // Descriptor opcodes
  localparam logic [1:0] OP_COMPRESS = 2'd0;
  localparam logic [1:0] OP_EXPAND   = 2'd1;

  // Tile command kinds
  localparam logic [1:0] KIND_COMPRESS   = 2'd0;
  localparam logic [1:0] KIND_EXPAND     = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  // Tile command fields
  localparam int TCMD_W          = 133;
  localparam int TCMD_KIND_LSB   = 0;
  localparam int TCMD_SLOT_LSB   = 2;
  localparam int TCMD_MASK_LSB   = 7;
  localparam int TCMD_SRC_LSB    = 15;
  localparam int TCMD_DST_LSB    = 43;
  localparam int TCMD_LOCAL_LSB  = 71;
  localparam int TCMD_TABLE_LSB  = 97;
  localparam int SLOT_W          = 5;

  // Tile done fields
  localparam int TDONE_W         = 15;
  localparam int TDONE_SLOT_LSB  = 0;
  localparam int TDONE_STAT_LSB  = 5;
  localparam int TDONE_BEATS_LSB = 8;

  // Status codes
  localparam logic [3:0] ST_DONE     = 4'd0;
  localparam logic [3:0] ST_ILLEGAL  = 4'd1;
  localparam logic [3:0] ST_READ_ERR = 4'd2;
  localparam logic [3:0] ST_WRITE_ERR = 4'd3;
  localparam logic [3:0] ST_OVERLAP  = 4'd4;
  localparam logic [3:0] ST_BAD_DESC = 4'd5;

  // Line codes
  localparam logic [3:0] CODE_ZERO     = 4'd0;
  localparam logic [3:0] CODE_REPEAT   = 4'd1;
  localparam logic [3:0] CODE_B8D1     = 4'd2;
  localparam logic [3:0] CODE_B4D1     = 4'd3;
  localparam logic [3:0] CODE_B8D2     = 4'd4;
  localparam logic [3:0] CODE_B2D1     = 4'd5;
  localparam logic [3:0] CODE_B4D2     = 4'd6;
  localparam logic [3:0] CODE_B8D4     = 4'd7;
  localparam logic [3:0] CODE_RAW      = 4'd8;

  // Ring frame
  localparam int FRAME_BYTES = 8;
  localparam logic [1:0] RING_WRITE_REQ  = 2'd0;
  localparam logic [1:0] RING_READ_REQ   = 2'd1;
  localparam logic [1:0] RING_WRITE_RESP = 2'd2;
  localparam logic [1:0] RING_READ_RESP  = 2'd3;
  localparam logic [1:0] RING_ST_DONE    = 2'd1;
  localparam logic [1:0] RING_ST_REFUSED = 2'd2;
  localparam logic [1:0] RING_ST_NO_REG  = 2'd3;

endpackage
