// Register ring host

module ce_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import ce_tb_pkg::*;

  localparam int STREAM = 8;
  // The ring enters reset in the third cycle after ring_rst_n falls.
  localparam int RESET_ENTRY_CYCLES = 2;
  localparam int OUTPUT_CYCLES = 4;
  localparam int POWER_UP_CYCLES = 4;
  localparam int READY_CYCLES = 24;
  localparam int MAX_LATENCY = 15;

  typedef struct {
    int number;
    bit [63:0] frame;
  } frame_entry_t;

  frame_entry_t to_send [$];
  frame_entry_t entered [$];
  frame_entry_t sending;
  bit sending_active = 0;
  int send_byte = 0;
  int next_number = 0;
  bit [63:0] responses [int];
  bit lost [int];
  longint byte_stamps [$];
  bit [63:0] receiving;
  int receive_byte = 0;

  longint ring_cycle = 0;
  int latency = -1;
  int gap_percent = 30;
  int reset_cycles = 0;
  int ready_wait = -1;
  bit powered = 0;
  bit settled = 0;
  bit unknown_reported = 0;
  longint delay;
  bit send_now;

  // Report the byte position
  function automatic int bytes_in_flight();
    return sending_active ? send_byte : -1;
  endfunction

  task automatic post(input bit [63:0] frame, output int number);
    frame_entry_t entry;
    number = next_number++;
    entry.number = number;
    entry.frame = frame;
    to_send.push_back(entry);
  endtask

  task automatic wait_response(input int number, output bit [63:0] response, output bit was_lost);
    longint start = ring_cycle;
    was_lost = 0;
    response = 0;
    while (!responses.exists(number) && !lost.exists(number)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 4000) begin
        fail($sformatf("ring frame %0d never returned", number));
        was_lost = 1;
        return;
      end
    end
    if (lost.exists(number)) begin
      was_lost = 1;
      lost.delete(number);
    end else begin
      response = responses[number];
      responses.delete(number);
    end
  endtask

  // One register access. Status 0 means that a ring reset lost the frame.
  task automatic access(input bit [7:0] hops, input bit [7:0] address, input bit [1:0] kind,
                        input bit [39:0] data, output bit [1:0] status, output bit [39:0] value);
    int number;
    bit [63:0] request;
    bit [63:0] response;
    bit was_lost;
    request = ce_frames::make(hops, address, kind, data);
    post(request, number);
    wait_response(number, response, was_lost);
    status = 0;
    value = 0;
    if (was_lost)
      return;
    if (ce_frames::check(request, response)) begin
      status = response[19:18];
      value = response[63:24];
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      reset_cycles++;
      settled = 1;
      ready_wait = 0;
      if (ring_in_ready !== 1'b0 &&
          reset_cycles > (powered ? RESET_ENTRY_CYCLES : POWER_UP_CYCLES))
        fail($sformatf("ring_in_ready is not low in cycle %0d of the ring reset", reset_cycles));
      if (ring_out_valid === 1'b1 && reset_cycles > OUTPUT_CYCLES)
        fail($sformatf("ring byte out in cycle %0d of the ring reset", reset_cycles));

      // Lose every frame
      if (sending_active)
        lost[sending.number] = 1;
      foreach (entered[i])
        lost[entered[i].number] = 1;
      entered.delete();
      sending_active = 0;
      byte_stamps.delete();
      receive_byte = 0;
      ring_in_valid <= 0;
    end else begin
      reset_cycles = 0;
      powered = settled;
      if (settled && !unknown_reported && $isunknown({ring_in_ready, ring_out_valid})) begin
        unknown_reported = 1;
        fail("unknown ring_in_ready or ring_out_valid after reset");
      end

      // Time ready after a ring reset
      if (ready_wait >= 0) begin
        if (ring_in_ready === 1'b1)
          ready_wait = -1;
        else if (++ready_wait > READY_CYCLES) begin
          fail($sformatf("ring_in_ready still low %0d cycles after the ring reset", READY_CYCLES));
          ready_wait = -1;
        end
      end

      // Check bytes out
      if (ring_out_valid === 1'b1) begin
        if (byte_stamps.size() == 0)
          fail($sformatf("ring byte %02h out with no byte in", ring_out_data));
        else begin
          delay = ring_cycle - byte_stamps.pop_front();
          if (latency < 0)
            latency = int'(delay);
          if (delay != longint'(latency) || delay > MAX_LATENCY)
            fail($sformatf("ring byte out %0d cycles behind its byte in, earlier %0d", delay, latency));
        end
        receiving[8 * receive_byte +: 8] = ring_out_data;
        if (++receive_byte == 8) begin
          receive_byte = 0;
          if (entered.size() == 0)
            fail($sformatf("ring frame %016h out with no frame in", receiving));
          else
            responses[entered.pop_front().number] = receiving;
        end
      end

      // Bytes in
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        byte_stamps.push_back(ring_cycle);
        if (send_byte == 0)
          entered.push_back(sending);
        send_byte++;
        if (send_byte == 8)
          sending_active = 0;
      end
      if (!sending_active && to_send.size() > 0) begin
        sending = to_send.pop_front();
        sending_active = 1;
        send_byte = 0;
      end
      send_now = 0;
      if (sending_active)
        send_now = !chance(gap_percent, STREAM);
      if (send_now) begin
        ring_in_valid <= 1;
        ring_in_data <= sending.frame[8 * send_byte +: 8];
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

endmodule
