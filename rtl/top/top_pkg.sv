// Top definitions

package top_pkg;

  // Top registers
  localparam logic [7:0] ADDR_ENABLE     = 8'd0;
  localparam logic [7:0] ADDR_TABLE_BASE = 8'd1;
  localparam logic [7:0] ADDR_STATUS     = 8'd2;
  localparam logic [7:0] ADDR_DESC_DONE  = 8'd3;

  localparam logic [7:0] ENABLE_RESET = 8'hFF;

  // Descriptor fields
  localparam int MAX_TILES = 4096;
  localparam int COUNT_W   = 13;
  localparam int TABLE_W   = 36;
  localparam int BEATS_W   = 19;

  // Descriptor as it runs along the spine
  typedef struct packed {
    logic               invalidate;
    logic               expand;
    logic [4:0]         slot;
    logic [7:0]         mask;
    logic [27:0]        source;
    logic [27:0]        destination;
    logic [COUNT_W-1:0] count;
    logic [2:0]         first_slice;
    logic [25:0]        first_local;
    logic [TABLE_W-1:0] first_table;
  } dispatch_token_t;

endpackage
