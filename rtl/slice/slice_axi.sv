// Slice AXI manager

module slice_axi (
  input  logic         clk,
  input  logic         rst_n,

  // Write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,

  // Write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // Write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // Read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,

  // Read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Read requests
  input  logic         data_read_valid,
  output logic         data_read_taken,
  input  logic [27:0]  data_read_tile,
  input  logic [7:0]   data_read_length,
  input  logic         table_read_valid,
  output logic         table_read_taken,
  input  logic [35:0]  table_read_address,

  // Read beats
  output logic         arrival_data,
  output logic         read_ready,
  input  logic         read_allow,
  output logic         head_valid,
  output logic         head_table,
  output logic         head_error,
  output logic [511:0] head_data,
  input  logic         head_take,

  // Write units
  input  logic         unit_valid,
  output logic         unit_taken,
  input  logic [1:0]   unit_kind,
  input  logic [27:0]  unit_tile,
  input  logic [6:0]   unit_beats,
  input  logic [5:0]   unit_tail,
  input  logic         unit_buffer,
  input  logic [35:0]  unit_table,
  input  logic [127:0] unit_codes,
  output logic         write_busy,
  output logic         write_expand,
  output logic [5:0]   write_count,

  // Drain state
  input  logic         early_drain,
  input  logic         early_buffer,
  input  logic         done_valid,
  input  logic [6:0]   done_beats,
  output logic         drain_active,
  output logic         drain_buffer,
  output logic [6:0]   drain_count,
  output logic [6:0]   drain_left,
  output logic         drain_finish,

  // Tile buffer reads
  output logic         buffer_read_valid,
  output logic         buffer_read_buffer,
  output logic [5:0]   buffer_read_word,
  input  logic         buffer_read_granted,
  input  logic [511:0] buffer_read_data,

  // Expander beats
  input  logic         expand_valid,
  output logic         expand_ready,
  input  logic [511:0] expand_data,
  input  logic         expand_last,

  // Write responses
  output logic         response_valid,
  output logic         response_table,
  output logic         response_error
);

  localparam logic [1:0] UNIT_EXPAND = 2'd0;
  localparam logic [1:0] UNIT_DRAIN  = 2'd1;
  localparam logic [1:0] UNIT_TABLE  = 2'd2;

  // Read data

  logic         ready_q;
  logic         in_valid;
  logic         in_table;
  logic         in_error;
  logic [511:0] in_data;
  logic [1:0]   hold_count;
  logic [1:0]   hold_next;
  logic         hold0_table;
  logic         hold0_error;
  logic [511:0] hold0_data;
  logic         hold1_table;
  logic         hold1_error;
  logic [511:0] hold1_data;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= axi_rvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_table <= axi_rid[0];
    in_error <= axi_rresp[1];
    in_data <= axi_rdata;
  end

  // Present the oldest beat
  assign head_valid = (hold_count != 2'd0) || in_valid;
  assign head_table = (hold_count != 2'd0) ? hold0_table : in_table;
  assign head_error = (hold_count != 2'd0) ? hold0_error : in_error;
  assign head_data = (hold_count != 2'd0) ? hold0_data : in_data;
  assign arrival_data = in_valid && !in_table;

  // Hold beats that were not taken
  always_comb begin
    hold_next = hold_count;
    case (hold_count)
      2'd0: begin
        if (in_valid && !head_take) begin
          hold_next = 2'd1;
        end
      end
      2'd1: begin
        if (head_take && !in_valid) begin
          hold_next = 2'd0;
        end else if (!head_take && in_valid) begin
          hold_next = 2'd2;
        end
      end
      default: begin
        if (head_take && !in_valid) begin
          hold_next = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_count == 2'd2 && head_take) begin
      hold0_table <= hold1_table;
      hold0_error <= hold1_error;
      hold0_data <= hold1_data;
    end else if (hold_count == 2'd0 || (hold_count == 2'd1 && head_take)) begin
      hold0_table <= in_table;
      hold0_error <= in_error;
      hold0_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if ((hold_count == 2'd1 && !head_take) || (hold_count == 2'd2 && head_take)) begin
      hold1_table <= in_table;
      hold1_error <= in_error;
      hold1_data <= in_data;
    end
  end

  // Register the ready
  // A beat may still land in the cycle after ready falls, so ready stays low unless the holding
  // registers can take that beat and the next one without any beat being consumed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= read_allow && ({1'b0, hold_next} + {2'b00, ready_q} <= 3'd1);
    end
  end

  assign axi_rready = ready_q;
  assign read_ready = ready_q;

  // Read address

  logic         ar_valid_q;
  logic         ar_table_q;
  logic [35:0]  ar_address_q;
  logic [7:0]   ar_length_q;

  assign table_read_taken = !ar_valid_q && table_read_valid;
  assign data_read_taken = !ar_valid_q && data_read_valid && !table_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (!ar_valid_q) begin
      ar_valid_q <= table_read_valid || data_read_valid;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_taken) begin
      ar_table_q <= 1'b1;
      ar_address_q <= table_read_address;
      ar_length_q <= 8'd0;
    end else if (data_read_taken) begin
      ar_table_q <= 1'b0;
      ar_address_q <= {data_read_tile, 8'd0};
      ar_length_q <= data_read_length;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid = {3'b000, ar_table_q};
  assign axi_araddr = {ar_address_q, 4'd0};
  assign axi_arlen = ar_length_q;
  assign axi_arsize = ar_table_q ? 3'd4 : 3'd6;

  // Write responses

  logic bready_q;
  logic b_valid_q;
  logic b_table_q;
  logic b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_table_q <= axi_bid[0];
    b_error_q <= axi_bresp[1];
  end

  assign axi_bready = bready_q;
  assign response_valid = b_valid_q;
  assign response_table = b_table_q;
  assign response_error = b_error_q;

  // Write units

  logic         unit_active;
  logic [1:0]   unit_kind_q;
  logic         unit_table_phase;
  logic         unit_gen;
  logic [6:0]   unit_count;
  logic [6:0]   unit_beats_q;
  logic [5:0]   unit_tail_q;
  logic         unit_buffer_q;
  logic [127:0] unit_codes_q;
  logic [27:0]  unit_tile_q;
  logic [35:0]  unit_table_q;
  logic         aw_data_done;
  logic         aw_table_done;
  logic         aw_needs_data;
  logic         aw_needs_table;
  logic         aw_load_data;
  logic         aw_load_table;
  logic         carry_data;
  logic         carry_table;
  logic         carry_load_data;
  logic         carry_load_table;

  logic         pin_valid;
  logic [511:0] pin_data;
  logic [63:0]  pin_strobe;
  logic         pin_last;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_strobe;
  logic         skid_last;
  logic         pin_free;

  logic         ready_up;
  logic         expand_source;
  logic         drain_source;
  logic         table_source;
  logic         drain_match;
  logic         drain_last;
  logic         source_valid;
  logic [511:0] source_data;
  logic [63:0]  source_strobe;
  logic         source_last;
  logic         push;
  logic         push_drain;
  logic         final_push;
  logic [63:0]  tail_mask;
  logic [63:0]  lane_mask;

  logic         read_active;
  logic         read_gen;
  logic         read_buffer_q;
  logic [6:0]   read_beats;
  logic         request_valid;
  logic [5:0]   request_word;
  logic         prestarted;
  logic         provisional;
  logic         settle;
  logic [6:0]   beats_now;
  logic         start_early;
  logic         start_peek;
  logic         start_free;
  logic         stage1_valid;
  logic         stage1_gen;
  logic [5:0]   stage1_word;
  logic         stage2_valid;
  logic         stage2_gen;
  logic [5:0]   stage2_word;
  logic         granted;
  logic         unit_on_read;
  logic [6:0]   wanted_word;
  logic         rewind;
  logic [6:0]   count_after;
  logic         ready_up_next;
  logic         predicted_final;
  logic         start_read;

  // Select the write source
  assign expand_source = unit_active && unit_kind_q == UNIT_EXPAND;
  assign drain_source = unit_active && unit_kind_q == UNIT_DRAIN && !unit_table_phase;
  assign table_source = unit_active && (unit_kind_q == UNIT_TABLE || (unit_kind_q == UNIT_DRAIN && unit_table_phase));
  assign drain_match = stage2_valid && stage2_gen == unit_gen && {1'b0, stage2_word} == unit_count;
  assign drain_last = unit_count + 7'd1 == unit_beats_q;

  assign tail_mask = (unit_tail_q == 6'd0) ? {64{1'b1}} : ((64'd1 << unit_tail_q) - 64'd1);
  assign lane_mask = 64'hFFFF << {unit_table_q[1:0], 4'd0};

  always_comb begin
    if (expand_source) begin
      source_valid = expand_valid;
      source_data = expand_data;
      source_strobe = {64{1'b1}};
      source_last = expand_last;
    end else if (drain_source) begin
      source_valid = drain_match;
      source_data = buffer_read_data;
      source_strobe = drain_last ? tail_mask : {64{1'b1}};
      source_last = drain_last;
    end else begin
      source_valid = table_source;
      source_data = {4{unit_codes_q}};
      source_strobe = lane_mask;
      source_last = 1'b1;
    end
  end

  assign push = source_valid && ready_up;
  assign push_drain = push && drain_source;
  assign final_push = push && (expand_source ? expand_last : table_source);
  assign expand_ready = expand_source && ready_up;

  // Take the next unit
  // A drain is taken only once its reads have started, so its first word is ready behind the unit before it.
  assign unit_taken = unit_valid && !carry_data && !carry_table
                      && (!unit_active || final_push)
                      && (unit_kind != UNIT_DRAIN || prestarted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_active <= 1'b0;
    end else if (unit_taken) begin
      unit_active <= 1'b1;
    end else if (final_push) begin
      unit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_taken) begin
      unit_kind_q <= unit_kind;
      unit_table_phase <= 1'b0;
      unit_gen <= read_gen;
      unit_count <= 7'd0;
      unit_beats_q <= unit_beats;
      unit_tail_q <= unit_tail;
      unit_buffer_q <= unit_buffer;
      unit_codes_q <= unit_codes;
      unit_tile_q <= unit_tile;
      unit_table_q <= unit_table;
    end else if (push && !table_source) begin
      unit_count <= unit_count + 7'd1;
      if (drain_source && drain_last) begin
        unit_table_phase <= 1'b1;
      end
    end
  end

  assign write_busy = unit_active;
  assign write_expand = unit_kind_q == UNIT_EXPAND;
  assign write_count = unit_count[5:0];
  assign drain_active = drain_source;
  assign drain_buffer = unit_buffer_q;
  assign drain_count = unit_count;
  assign drain_left = unit_beats_q - unit_count;
  assign drain_finish = push_drain && drain_last;

  // Drain reads

  assign granted = request_valid && buffer_read_granted;
  assign unit_on_read = unit_active && unit_kind_q == UNIT_DRAIN && unit_gen == read_gen;
  assign wanted_word = unit_on_read ? unit_count : 7'd0;

  // Replay a word that arrived when it could not be pushed
  assign rewind = read_active && stage2_valid && stage2_gen == read_gen
                  && {1'b0, stage2_word} == wanted_word && !push_drain;

  // Predict the last push of the current drain
  // The next drain then reads its first word while this one ends, which leaves no gap behind its table beat.
  assign count_after = unit_count + {6'd0, push_drain};
  assign ready_up_next = pin_free || (!skid_valid && !push);
  assign predicted_final = unit_on_read && !unit_table_phase && !rewind
                           && count_after + 7'd1 == unit_beats_q
                           && stage1_valid && stage1_gen == read_gen
                           && {1'b0, stage1_word} == count_after
                           && ready_up_next;

  // Start the next drain
  // It starts on a hint from tile control, at the latest in the cycle of its done report, and takes its
  // beat count from that report. Otherwise it starts from the unit request.
  assign start_free = (!read_active && !expand_source) || predicted_final
                      || (push_drain && drain_last && unit_gen == read_gen);
  assign start_early = early_drain && !prestarted && start_free;
  assign start_peek = unit_valid && unit_kind == UNIT_DRAIN && !prestarted && !early_drain && start_free;
  assign start_read = start_early || start_peek;
  assign settle = provisional && done_valid;
  assign beats_now = settle ? done_beats : read_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_gen <= 1'b0;
      request_valid <= 1'b0;
      prestarted <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      provisional <= 1'b0;
    end else begin
      stage1_valid <= granted && !rewind;
      stage2_valid <= stage1_valid && !rewind;
      if (start_read) begin
        read_active <= 1'b1;
        read_gen <= !read_gen;
        request_valid <= 1'b1;
        prestarted <= 1'b1;
        provisional <= start_early && !done_valid;
      end else begin
        if (settle) begin
          provisional <= 1'b0;
        end
        if (settle && done_beats == 7'd0) begin
          read_active <= 1'b0;
          request_valid <= 1'b0;
          prestarted <= 1'b0;
        end else if (rewind) begin
          request_valid <= 1'b1;
        end else if (granted) begin
          request_valid <= {1'b0, request_word} + 7'd1 != beats_now;
        end
        if (push_drain && drain_last && unit_gen == read_gen) begin
          read_active <= 1'b0;
        end
        if (unit_taken && unit_kind == UNIT_DRAIN) begin
          prestarted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_buffer_q <= start_early ? early_buffer : unit_buffer;
      read_beats <= !start_early ? unit_beats : (done_valid ? done_beats : 7'd64);
      request_word <= 6'd0;
    end else if (settle) begin
      read_beats <= done_beats;
      if (granted) begin
        request_word <= request_word + 6'd1;
      end
    end else if (rewind) begin
      request_word <= wanted_word[5:0];
    end else if (granted) begin
      request_word <= request_word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_gen <= read_gen;
    stage1_word <= request_word;
    stage2_gen <= stage1_gen;
    stage2_word <= stage1_word;
  end

  assign buffer_read_valid = request_valid;
  assign buffer_read_buffer = read_buffer_q;
  assign buffer_read_word = request_word;

  // Write data port register with a spare entry

  assign pin_free = !pin_valid || axi_wready;

  // Register the ready
  // A push made in the cycle the port stalls lands in the spare entry, and ready then stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_up <= 1'b0;
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_up <= ready_up_next;
      if (pin_free) begin
        pin_valid <= skid_valid || push;
      end
      skid_valid <= !pin_free && (skid_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free) begin
      if (skid_valid) begin
        pin_data <= skid_data;
        pin_strobe <= skid_strobe;
        pin_last <= skid_last;
      end else begin
        pin_data <= source_data;
        pin_strobe <= source_strobe;
        pin_last <= source_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_free && !skid_valid) begin
      skid_data <= source_data;
      skid_strobe <= source_strobe;
      skid_last <= source_last;
    end
  end

  assign axi_wvalid = pin_valid;
  assign axi_wdata = pin_data;
  assign axi_wstrb = pin_strobe;
  assign axi_wlast = pin_last;

  // Write address

  logic         aw_valid_q;
  logic         aw_table_q;
  logic [35:0]  aw_address_q;
  logic [7:0]   aw_length_q;

  // Send the addresses of the requested unit
  // They go out from the request, ahead of its data, so a subordinate that waits for the address does
  // not hold the first data beat. An address still unsent when its unit is taken goes out from the unit.
  assign aw_needs_data = unit_kind != UNIT_TABLE;
  assign aw_needs_table = unit_kind != UNIT_EXPAND;
  assign carry_load_data = !aw_valid_q && carry_data;
  assign carry_load_table = !aw_valid_q && carry_table && !carry_data;
  assign aw_load_data = unit_valid && !aw_valid_q && !carry_data && !carry_table
                        && aw_needs_data && !aw_data_done;
  assign aw_load_table = unit_valid && !aw_valid_q && !carry_data && !carry_table
                         && aw_needs_table && !aw_table_done && (!aw_needs_data || aw_data_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_data_done <= 1'b0;
      aw_table_done <= 1'b0;
      carry_data <= 1'b0;
      carry_table <= 1'b0;
    end else begin
      if (unit_taken) begin
        aw_data_done <= 1'b0;
        aw_table_done <= 1'b0;
        carry_data <= aw_needs_data && !aw_data_done && !aw_load_data;
        carry_table <= aw_needs_table && !aw_table_done && !aw_load_table;
      end else begin
        if (aw_load_data) begin
          aw_data_done <= 1'b1;
        end
        if (aw_load_table) begin
          aw_table_done <= 1'b1;
        end
        if (carry_load_data) begin
          carry_data <= 1'b0;
        end
        if (carry_load_table) begin
          carry_table <= 1'b0;
        end
      end
      if (!aw_valid_q) begin
        aw_valid_q <= aw_load_data || aw_load_table || carry_load_data || carry_load_table;
      end else if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load_data) begin
      aw_table_q <= 1'b0;
      aw_address_q <= {unit_tile_q, 8'd0};
      aw_length_q <= (unit_kind_q == UNIT_EXPAND) ? 8'd63 : {1'b0, unit_beats_q - 7'd1};
    end else if (carry_load_table) begin
      aw_table_q <= 1'b1;
      aw_address_q <= unit_table_q;
      aw_length_q <= 8'd0;
    end else if (aw_load_data) begin
      aw_table_q <= 1'b0;
      aw_address_q <= {unit_tile, 8'd0};
      aw_length_q <= (unit_kind == UNIT_EXPAND) ? 8'd63 : {1'b0, unit_beats - 7'd1};
    end else if (aw_load_table) begin
      aw_table_q <= 1'b1;
      aw_address_q <= unit_table;
      aw_length_q <= 8'd0;
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awid = {3'b000, aw_table_q};
  assign axi_awaddr = {aw_address_q, 4'd0};
  assign axi_awlen = aw_length_q;
  assign axi_awsize = aw_table_q ? 3'd4 : 3'd6;

endmodule
