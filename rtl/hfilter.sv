// Horizontal filter
module hfilter
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      job_start,
  input  logic                      job_abort,
  input  descriptor_t               job,
  input  logic                      texel_valid,
  output logic                      texel_ready,
  input  logic [2*LANES-1:0][63:0]  texel_data,
  input  logic [2*LANES-1:0]        texel_mask,
  input  logic                      texel_last,
  output logic                      half_valid,
  input  logic                      half_ready,
  output logic [LANES-1:0][63:0]    half_data,
  output logic [LANES-1:0]          half_mask,
  output logic                      half_last,
  output logic                      idle
);

  localparam int TEXELS = 2 * LANES;

  // Gate the unit clock
  logic gated_clk;
  logic busy;
  logic flush;

  assign flush = rst | job_abort;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | job_start | job_abort | texel_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input skid buffer
  logic                    word_valid;
  logic                    word_ready;
  logic [TEXELS-1:0][63:0] word_data;
  logic [TEXELS-1:0]       word_mask;
  logic                    word_last;

  skid_buffer #(
    .WIDTH (TEXELS * 64 + TEXELS + 1)
  ) u_skid_buffer (
    .clk       (gated_clk),
    .rst       (flush),
    .in_valid  (texel_valid),
    .in_ready  (texel_ready),
    .in_data   ({texel_data, texel_mask, texel_last}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_data, word_mask, word_last})
  );

  // Level position
  logic        active;
  logic [14:0] width;
  logic [14:0] height;
  logic [14:0] strip_left;
  logic [13:0] strip_start;
  logic [13:0] row;
  logic        odd_width;

  logic [14:0] next_width;
  logic [14:0] next_height;
  logic [14:0] start_outputs;
  logic        last_row;
  logic        last_strip;

  assign next_width = (width[14:1] == 14'd0) ? 15'd1 : {1'b0, width[14:1]};
  assign next_height = (height[14:1] == 14'd0) ? 15'd1 : {1'b0, height[14:1]};
  assign start_outputs = (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};
  assign last_row = ({1'b0, row} == height - 15'd1);
  assign last_strip = (strip_left <= 15'd256);

  // Weights state
  logic weights_valid;
  logic weights_pending;
  logic weights_ready;
  logic weights_setup;
  logic weights_load;
  logic weights_advance;
  logic [13:0] load_index;

  // Every word passes through the group register, so the taps reach the
  // multipliers with no select in front. An odd width emits a group when the
  // next word brings its last third tap, and a last word with outputs of its
  // own is emitted alone a clock later.
  logic                    enable;
  logic                    queue_room;
  logic                    queue_empty;
  logic                    run;
  logic [TEXELS-1:0][63:0] group;
  logic [TEXELS-1:0]       group_mask;
  logic                    group_valid;
  logic                    group_last;
  logic                    pass_end;
  logic                    take;
  logic                    emit;
  logic [LANES-1:0]        emit_mask;
  logic                    emit_last;
  logic                    word_own;
  logic [LANES-1:0]        even_mask;
  logic [LANES-1:0]        own_mask;

  // The front end stops when the output queue has no credit left, and the filter channels never stop
  assign enable = queue_room;
  assign run = enable & active & weights_valid;
  assign word_own = (TEXELS > 2) ? word_mask[2 % TEXELS] : 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_masks
    assign even_mask[lane] = group_mask[2 * lane];
    if (2 * lane + 2 < TEXELS) begin : g_own
      assign own_mask[lane] = group_mask[2 * lane + 2];
    end else begin : g_none
      assign own_mask[lane] = 1'b0;
    end
  end

  // Hold the next pass's first word back until the weights are set up
  assign pass_end = group_valid & group_last & last_row & last_strip;

  always_comb begin
    take = run & word_valid & ~pass_end;
    emit = 1'b0;
    emit_mask = even_mask;
    emit_last = group_last;
    if (run & group_valid) begin
      if (!odd_width) begin
        emit = 1'b1;
      end else if (group_last) begin
        emit = 1'b1;
        emit_mask = own_mask;
      end else if (word_valid) begin
        emit = 1'b1;
        emit_mask = '1;
        emit_last = word_last & ~word_own;
      end
    end
  end

  assign word_ready = take;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      group <= word_data;
      group_mask <= word_mask;
    end
  end

  // Odd widths mark only a last word with outputs of its own
  always_ff @(posedge gated_clk) begin
    if (flush | job_start) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else if (take) begin
      group_valid <= ~odd_width | ~word_last | word_own;
      group_last <= word_last & (~odd_width | word_own);
    end else if (emit) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end
  end

  // Count rows, strips and passes on each row's last output
  logic row_end;

  assign row_end = emit & emit_last;

  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      width <= job.width;
      height <= job.height;
      odd_width <= job.width[0] & (job.width != 15'd1);
      strip_left <= start_outputs;
      strip_start <= 14'd0;
    end else if (row_end & last_row) begin
      if (last_strip) begin
        width <= next_width;
        height <= next_height;
        odd_width <= next_width[0] & (next_width != 15'd1);
        strip_left <= (next_width[14:1] == 14'd0) ? 15'd1 : {1'b0, next_width[14:1]};
        strip_start <= 14'd0;
      end else begin
        strip_left <= strip_left - 15'd256;
        strip_start <= strip_start + 14'd256;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      active <= 1'b0;
      row <= 14'd0;
    end else if (job_start) begin
      active <= (job.width != 15'd1) | (job.height != 15'd1);
      row <= 14'd0;
    end else if (row_end) begin
      if (last_row) begin
        row <= 14'd0;
        if (last_strip)
          active <= (next_width != 15'd1) | (next_height != 15'd1);
      end else begin
        row <= row + 14'd1;
      end
    end
  end

  // Set up the weights for each pass and load them for each row
  logic next_pass;

  assign next_pass = row_end & last_row & last_strip & ((next_width != 15'd1) | (next_height != 15'd1));
  assign weights_setup = job_start | next_pass;
  assign weights_load = (weights_pending & weights_ready) | (row_end & ~(last_row & last_strip));
  assign weights_advance = emit & ~emit_last;
  assign load_index = (weights_pending | ~last_row) ? strip_start : strip_start + 14'd256;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      weights_valid <= 1'b0;
      weights_pending <= 1'b0;
    end else if (weights_setup) begin
      weights_valid <= 1'b0;
      weights_pending <= 1'b1;
    end else if (weights_pending & weights_ready) begin
      weights_valid <= 1'b1;
      weights_pending <= 1'b0;
    end
  end

  logic [LANES-1:0][14:0] weight0;
  logic [LANES-1:0][14:0] weight1;
  logic [LANES-1:0][14:0] weight2;

  filter_weights #(
    .LANES (LANES)
  ) u_filter_weights (
    .clk         (gated_clk),
    .rst         (rst),
    .size        (width),
    .setup       (weights_setup),
    .ready       (weights_ready),
    .load        (weights_load),
    .start_index (load_index),
    .advance     (weights_advance),
    .weight0     (weight0),
    .weight1     (weight1),
    .weight2     (weight2)
  );

  // Line up the taps of each output
  logic [TEXELS:0][63:0] source;

  assign source = {word_data[0], group};

  // Filter every lane and channel
  logic [LANES-1:0][63:0] filtered_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      filter_channel u_filter_channel (
        .clk     (gated_clk),
        .enable  (1'b1),
        .tap0    (source[2 * lane][16 * channel +: 16]),
        .tap1    (source[2 * lane + 1][16 * channel +: 16]),
        .tap2    (source[2 * lane + 2][16 * channel +: 16]),
        .weight0 (weight0[lane]),
        .weight1 (weight1[lane]),
        .weight2 (weight2[lane]),
        .result  (filtered_data[lane][16 * channel +: 16])
      );
    end
  end

  // Carry mask and row end with the filter
  logic [FILTER_LATENCY-1:0]            stage_valid;
  logic [FILTER_LATENCY-1:0][LANES-1:0] stage_mask;
  logic [FILTER_LATENCY-1:0]            stage_last;

  always_ff @(posedge gated_clk) begin
    if (flush)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[FILTER_LATENCY-2:0], emit};
  end

  always_ff @(posedge gated_clk) begin
    stage_mask <= {stage_mask[FILTER_LATENCY-2:0], emit_mask};
    stage_last <= {stage_last[FILTER_LATENCY-2:0], emit_last};
  end

  // Queue the filtered words for the line buffers
  credit_queue #(
    .WIDTH (64 * LANES + LANES + 1),
    .DEPTH (FILTER_LATENCY + 3)
  ) u_credit_queue (
    .clk       (gated_clk),
    .rst       (flush),
    .issue     (emit),
    .room      (queue_room),
    .in_valid  (stage_valid[FILTER_LATENCY-1]),
    .in_data   ({stage_last[FILTER_LATENCY-1], stage_mask[FILTER_LATENCY-1], filtered_data}),
    .out_valid (half_valid),
    .out_ready (half_ready),
    .out_data  ({half_last, half_mask, half_data}),
    .empty     (queue_empty)
  );

  assign busy = word_valid | (|stage_valid) | group_valid | weights_pending | ~queue_empty;
  assign idle = ~active & ~busy;

endmodule
