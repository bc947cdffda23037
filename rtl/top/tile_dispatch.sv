// Tile dispatch along the spine

module tile_dispatch
  import ce_pkg::*;
  import top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLICES-1:0]             tap_rst_n,
  input  logic [SLICES-1:0]             segment_clk,
  input  logic [SLICES-1:0]             slice_enable,
  input  logic [SLICES-1:0]             segment_enable,
  input  logic                          issue_valid,
  input  dispatch_token_t               issue_token,
  input  logic [SLICES-1:0]             issue_target,
  output logic [SLICES-1:0]             credit_available,
  output logic [SLICES-1:0]             token_arriving,
  output logic [SLICES-1:0]             generator_busy,
  output logic [SLICES-1:0]             tcmd_valid,
  input  logic [SLICES-1:0]             tcmd_ready,
  output logic [SLICES-1:0][TCMD_W-1:0] tcmd_data
);

  // A generator holds one descriptor at work and one waiting
  localparam logic [1:0] CREDITS = 2'd2;

  logic                                     launch_valid;
  dispatch_token_t                          launch_token;
  logic            [SLICES-1:0]             launch_target;
  logic            [SLICES-1:0]             stage_valid;
  dispatch_token_t                          stage_token [SLICES];
  logic            [SLICES-1:0]             credit;
  logic            [SLICES-1:0][1:0]        credit_count;
  logic            [SLICES-1:0][SLICES-1:0] credit_stage;

  // Launch stage at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      launch_token  <= issue_token;
      launch_target <= issue_target;
    end
  end

  // Token pipeline, one stage above each slice. A stage keeps the target
  // bits of its own slice and of the slices east of it.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stage
    logic                             previous_valid;
    dispatch_token_t                  previous_token;
    logic            [SLICES-1:slice] previous_target;
    logic            [SLICES-1:slice] target;

    if (slice == 0) begin : g_first
      assign previous_valid  = launch_valid;
      assign previous_token  = launch_token;
      assign previous_target = launch_target;
    end else begin : g_next
      assign previous_valid  = stage_valid[slice-1];
      assign previous_token  = stage_token[slice-1];
      assign previous_target = g_stage[slice-1].target[SLICES-1:slice];
    end

    always_ff @(posedge clk) begin
      if (!tap_rst_n[slice]) begin
        stage_valid[slice] <= 1'b0;
      end else begin
        stage_valid[slice] <= previous_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (previous_valid) begin
        stage_token[slice] <= previous_token;
        target             <= previous_target;
      end
    end

    // Open the segment gate a cycle ahead of a token for this generator
    assign token_arriving[slice] = (previous_valid & previous_target[slice]) | (stage_valid[slice] & target[slice]);

    tile_generator #(
      .INDEX (slice)
    ) u_generator (
      .clk            (segment_clk[slice]),
      .rst_n          (tap_rst_n[slice]),
      .token_valid    (stage_valid[slice] & target[slice]),
      .token          (stage_token[slice]),
      .slice_enable   (slice_enable[slice]),
      .segment_enable (segment_enable[slice]),
      .tcmd_valid     (tcmd_valid[slice]),
      .tcmd_ready     (tcmd_ready[slice]),
      .tcmd_data      (tcmd_data[slice]),
      .busy           (generator_busy[slice]),
      .credit         (credit[slice])
    );
  end

  // Credit return, one stage per tap. Lane k enters at tap k.
  for (genvar tap = 0; tap < SLICES; tap++) begin : g_credit_tap
    for (genvar lane = tap; lane < SLICES; lane++) begin : g_lane
      logic entering;

      if (lane == tap) begin : g_entry
        assign entering = credit[lane];
      end else begin : g_pass
        assign entering = credit_stage[tap+1][lane];
      end

      always_ff @(posedge clk) begin
        if (!tap_rst_n[tap]) begin
          credit_stage[tap][lane] <= 1'b0;
        end else begin
          credit_stage[tap][lane] <= entering;
        end
      end
    end
  end

  // Credit counters at the west end
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic taken;

    assign taken = issue_valid & issue_target[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[slice] <= CREDITS;
      end else if (taken && !credit_stage[0][slice]) begin
        credit_count[slice] <= credit_count[slice] - 2'd1;
      end else if (!taken && credit_stage[0][slice]) begin
        credit_count[slice] <= credit_count[slice] + 2'd1;
      end
    end

    assign credit_available[slice] = credit_count[slice] != 2'd0;
  end

endmodule
