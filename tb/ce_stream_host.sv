// Descriptor and completion host

module ce_stream_host (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data
);

  import ce_ref_pkg::*;
  import ce_tb_pkg::*;

  localparam int STREAM = 7;

  // The core enters reset in the third cycle after rst_n falls, through its synchronizer.
  localparam int RESET_ENTRY_CYCLES = 2;
  localparam int POWER_UP_CYCLES = 4;

  descriptor_t pending [$];
  descriptor_record last_record;
  int cpl_ready_percent = 100;
  int gap_percent = 0;
  // Completions still allowed, or -1 for no limit
  int cpl_credit = -1;
  bit ready_draw;
  int completions = 0;
  int taken = 0;
  int dropped = 0;
  longint responses_before = -1;
  int reset_cycles = 0;
  bit settled = 0;
  bit powered = 0;
  bit unknown_reported = 0;
  bit held_valid = 0;
  logic [31:0] held_data;

  task automatic send(input descriptor_t d);
    pending.push_back(d);
  endtask

  function automatic bit idle();
    return pending.size() == 0 && expected_completions.size() == 0 && !desc_valid;
  endfunction

  function automatic void check_completion(input bit [31:0] data);
    descriptor_record record;
    string missing;
    bit [7:0] tag = data[7:0];
    bit [3:0] status = data[11:8];
    int beats = int'(data[30:12]);
    bit opbit = data[31];
    longint record_responses = -1;

    if (expected_completions.size() == 0) begin
      fail($sformatf("completion %08h with no descriptor outstanding", data));
      return;
    end
    record = expected_completions.pop_front();
    if (tag != record.descriptor.tag || status != record.status || opbit != record.descriptor.opcode[0] ||
        (beats != record.beats && beats != record.other_beats && record.other_beats != ANY_BEATS))
      fail($sformatf("completion of descriptor %0d is tag %02h status %0d beats %0d opcode %0d, expected tag %02h status %0d beats %0d opcode %0d",
                     record.serial, tag, status, beats, opbit, record.descriptor.tag, record.status,
                     record.beats, record.descriptor.opcode[0]));
    foreach (record.tiles[i]) begin
      if (record.descriptor.fence && record.tiles[i].start_cycle >= 0 &&
          record.tiles[i].start_cycle <= responses_before)
        fail($sformatf("fenced descriptor %0d started a tile in cycle %0d, before the write response of an earlier one in cycle %0d",
                       record.serial, record.tiles[i].start_cycle, responses_before));
      if (record.tiles[i].response_cycle > record_responses)
        record_responses = record.tiles[i].response_cycle;
      missing = ce_expect::tile_missing(record.tiles[i]);
      if (missing != "")
        fail($sformatf("descriptor %0d completed before %s of tile %0h (slice %0d)", record.serial,
                       missing, record.tiles[i].expand ? record.tiles[i].source :
                       record.tiles[i].destination, record.tiles[i].slice));
    end
    if (record_responses > responses_before)
      responses_before = record_responses;
    ce_expect::retire_tiles(record);
    descriptors_done++;
    completions++;
  endfunction

  // Completions and descriptors
  initial begin
    desc_valid = 0;
    desc_data = '0;
    cpl_ready = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      settled = 1;

      // The first reset may take a few more edges to clear unknown state.
      if (reset_cycles > (powered ? RESET_ENTRY_CYCLES : POWER_UP_CYCLES)) begin
        if (desc_ready !== 1'b0)
          fail($sformatf("desc_ready is not low in cycle %0d of the core reset", reset_cycles));
        if (cpl_valid !== 1'b0)
          fail($sformatf("cpl_valid is not low in cycle %0d of the core reset", reset_cycles));
      end
      held_valid = 0;
    end else begin
      reset_cycles = 0;
      powered = settled;
      if (settled && !unknown_reported && $isunknown({desc_ready, cpl_valid})) begin
        unknown_reported = 1;
        fail("unknown desc_ready or cpl_valid after reset");
      end
      if (held_valid && (cpl_valid !== 1'b1 || cpl_data !== held_data))
        fail("completion changed before it was taken");
      if (cpl_valid === 1'b1 && cpl_ready) begin
        if ($isunknown(cpl_data))
          fail($sformatf("completion with unknown bits %08h", cpl_data));
        check_completion(cpl_data);
        if (cpl_credit > 0)
          cpl_credit--;
      end
      held_valid = cpl_valid === 1'b1 && !cpl_ready;
      held_data = cpl_data;
    end
    ready_draw = chance(cpl_ready_percent, STREAM);
    cpl_ready <= ready_draw && cpl_credit != 0;

    // Descriptors
    if (desc_valid && desc_ready === 1'b1 && !rst_n) begin
      dropped++;
      note($sformatf("descriptor tag %02h taken in cycle %0d of the core reset, dropped",
                     desc_data[15:8], reset_cycles));
      void'(pending.pop_front());
      desc_valid <= 0;
    end else if (desc_valid && desc_ready === 1'b1) begin
      last_record = ce_expect::model_descriptor(descriptor_t'(desc_data));
      expected_completions.push_back(last_record);
      taken++;
      void'(pending.pop_front());
      desc_valid <= 0;
      if (pending.size() > 0)
        if (!chance(gap_percent, STREAM)) begin
          desc_valid <= 1;
          desc_data <= pending[0];
        end
    end else if (!desc_valid && pending.size() > 0) begin
      if (!chance(gap_percent, STREAM)) begin
        desc_valid <= 1;
        desc_data <= pending[0];
      end
    end
  end

endmodule
