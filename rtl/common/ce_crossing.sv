// Handshake crossing

module ce_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_start,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_busy,
  input  logic             receive_clk,
  input  logic             receive_rst_n,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             start;
  logic [WIDTH-1:0] hold;

  // Sender
  ce_sync u_acknowledge_sync (
    .clk      (send_clk),
    .rst_n    (send_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign send_busy = request | acknowledge_seen;
  assign start     = send_start & ~send_busy;

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The hold register has no reset, because the receiver can still see a
  // request from before a sender reset and capture the data after it
  always_ff @(posedge send_clk) begin
    if (start) begin
      hold <= send_data;
    end
  end

  // Receiver
  ce_sync u_request_sync (
    .clk      (receive_clk),
    .rst_n    (receive_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign receive_valid = request_seen & ~acknowledge;
  assign receive_data  = hold;

endmodule
