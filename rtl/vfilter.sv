// Vertical filter
module vfilter
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         job_start,
  input  logic                         job_abort,
  input  descriptor_t                  job,
  input  logic                         rows_valid,
  output logic                         rows_ready,
  input  logic [2:0][LANES-1:0][63:0]  rows_data,
  input  logic [LANES-1:0]             rows_mask,
  input  logic                         rows_last,
  output logic                         texel_valid,
  input  logic                         texel_ready,
  output logic [LANES-1:0][63:0]       texel_data,
  output logic [LANES-1:0]             texel_mask,
  output logic                         texel_last,
  output logic                         idle
);

  // Gate the unit clock
  logic gated_clk;
  logic busy;
  logic flush;

  assign flush = rst | job_abort;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | job_start | job_abort | rows_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input skid buffer
  logic                        word_valid;
  logic                        word_ready;
  logic [2:0][LANES-1:0][63:0] word_data;
  logic [LANES-1:0]            word_mask;
  logic                        word_last;

  skid_buffer #(
    .WIDTH (3 * LANES * 64 + LANES + 1)
  ) u_skid_buffer (
    .clk       (gated_clk),
    .rst       (flush),
    .in_valid  (rows_valid),
    .in_ready  (rows_ready),
    .in_data   ({rows_data, rows_mask, rows_last}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_data, word_mask, word_last})
  );

  // Level position
  logic        active;
  logic [14:0] width;
  logic [14:0] height;
  logic [14:0] strip_left;
  logic [13:0] row;

  logic [14:0] next_width;
  logic [14:0] next_height;
  logic [14:0] start_outputs;
  logic        last_row;
  logic        last_strip;

  assign next_width = (width[14:1] == 14'd0) ? 15'd1 : {1'b0, width[14:1]};
  assign next_height = (height[14:1] == 14'd0) ? 15'd1 : {1'b0, height[14:1]};
  assign start_outputs = (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};
  assign last_row = ({1'b0, row} == next_height - 15'd1);
  assign last_strip = (strip_left <= 15'd256);

  // Take a word when the weights of its row are ready
  logic enable;
  logic queue_room;
  logic queue_empty;
  logic weights_valid;
  logic take;
  logic row_end;

  // The front end stops when the output queue has no credit left, and the filter channels never stop
  assign enable = queue_room;
  assign take = enable & active & weights_valid & word_valid;
  assign word_ready = take;
  assign row_end = take & word_last;

  // Count rows, strips and passes
  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      width <= job.width;
      height <= job.height;
      strip_left <= start_outputs;
    end else if (row_end & last_row) begin
      if (last_strip) begin
        width <= next_width;
        height <= next_height;
        strip_left <= (next_width[14:1] == 14'd0) ? 15'd1 : {1'b0, next_width[14:1]};
      end else begin
        strip_left <= strip_left - 15'd256;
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

  // Step the weights in the clock after each row, from flops alone, so that
  // the weight update stays off the path of the stall enable. This costs one
  // clock a row, which the line buffer queue absorbs.
  logic row_done;
  logic done_strip;
  logic done_pass;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      row_done <= 1'b0;
    end else begin
      row_done <= row_end & ~(last_row & last_strip & (next_width == 15'd1) & (next_height == 15'd1));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_end) begin
      done_strip <= last_row & ~last_strip;
      done_pass <= last_row & last_strip;
    end
  end

  // Set up the weights for each pass, restart them for each strip
  logic        weights_pending;
  logic        weights_ready;
  logic        weights_setup;
  logic        weights_load;
  logic        weights_advance;
  logic [14:0] weight0;
  logic [14:0] weight1;
  logic [14:0] weight2;

  assign weights_setup = job_start | (row_done & done_pass);
  assign weights_load = (weights_pending & weights_ready) | (row_done & done_strip);
  assign weights_advance = row_done & ~done_strip & ~done_pass;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      weights_valid <= 1'b0;
      weights_pending <= 1'b0;
    end else if (weights_setup) begin
      weights_valid <= 1'b0;
      weights_pending <= 1'b1;
    end else if (row_end) begin
      weights_valid <= 1'b0;
    end else if (row_done | (weights_pending & weights_ready)) begin
      weights_valid <= 1'b1;
      weights_pending <= 1'b0;
    end
  end

  filter_weights #(
    .LANES (1)
  ) u_filter_weights (
    .clk         (gated_clk),
    .rst         (rst),
    .size        (height),
    .setup       (weights_setup),
    .ready       (weights_ready),
    .load        (weights_load),
    .start_index (14'd0),
    .advance     (weights_advance),
    .weight0     (weight0),
    .weight1     (weight1),
    .weight2     (weight2)
  );

  // Filter every lane and channel
  logic [LANES-1:0][63:0] filtered_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      filter_channel u_filter_channel (
        .clk     (gated_clk),
        .enable  (1'b1),
        .tap0    (word_data[0][lane][16 * channel +: 16]),
        .tap1    (word_data[1][lane][16 * channel +: 16]),
        .tap2    (word_data[2][lane][16 * channel +: 16]),
        .weight0 (weight0),
        .weight1 (weight1),
        .weight2 (weight2),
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
      stage_valid <= {stage_valid[FILTER_LATENCY-2:0], take};
  end

  always_ff @(posedge gated_clk) begin
    stage_mask <= {stage_mask[FILTER_LATENCY-2:0], word_mask};
    stage_last <= {stage_last[FILTER_LATENCY-2:0], word_last};
  end

  // Queue the filtered words for the encoder
  credit_queue #(
    .WIDTH (64 * LANES + LANES + 1),
    .DEPTH (FILTER_LATENCY + 3)
  ) u_credit_queue (
    .clk       (gated_clk),
    .rst       (flush),
    .issue     (take),
    .room      (queue_room),
    .in_valid  (stage_valid[FILTER_LATENCY-1]),
    .in_data   ({stage_last[FILTER_LATENCY-1], stage_mask[FILTER_LATENCY-1], filtered_data}),
    .out_valid (texel_valid),
    .out_ready (texel_ready),
    .out_data  ({texel_last, texel_mask, texel_data}),
    .empty     (queue_empty)
  );

  assign busy = word_valid | (|stage_valid) | row_done | weights_pending | ~queue_empty;
  assign idle = ~active & ~busy;

endmodule
