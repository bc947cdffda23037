// AXI4 memory port

module ce_axi_mem #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,

  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import ce_axi_pkg::*;

  axi_port model = new(PORT);
  manager_t sample;

  assign sample = '{awvalid: awvalid, awid: awid, awaddr: awaddr, awlen: awlen, awsize: awsize,
                    wvalid: wvalid, wdata: wdata, wstrb: wstrb, wlast: wlast, bready: bready,
                    arvalid: arvalid, arid: arid, araddr: araddr, arlen: arlen, arsize: arsize,
                    rready: rready};

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = '0;
    rresp = 0;
    rlast = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  // The L2 slice shares the core reset, asynchronously.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      model.reset();
    else
      model.clock(sample);
    awready <= model.awready;
    wready <= model.wready;
    arready <= model.arready;
    rvalid <= model.rvalid;
    rid <= model.rid;
    rdata <= model.rdata;
    rresp <= model.rresp;
    rlast <= model.rlast;
    bvalid <= model.bvalid;
    bid <= model.bid;
    bresp <= model.bresp;
  end

endmodule
