// Re-encode
module encode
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
  input  logic                         filtered_valid,
  output logic                         filtered_ready,
  input  logic [LANES-1:0][63:0]       filtered_data,
  input  logic [LANES-1:0]             filtered_mask,
  input  logic                         filtered_last,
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
    .enable      (rst | job_start | job_abort | filtered_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input skid buffer
  logic                   word_valid;
  logic                   word_ready;
  logic [LANES-1:0][63:0] word_data;
  logic [LANES-1:0]       word_mask;
  logic                   word_last;

  skid_buffer #(
    .WIDTH (LANES * 64 + LANES + 1)
  ) u_skid_buffer (
    .clk       (gated_clk),
    .rst       (flush),
    .in_valid  (filtered_valid),
    .in_ready  (filtered_ready),
    .in_data   ({filtered_data, filtered_mask, filtered_last}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_data, word_mask, word_last})
  );

  // Level position
  logic        active;
  logic [2:0]  format;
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

  logic enable;
  logic take;
  logic row_end;

  assign enable = texel_ready;
  assign take = enable & active & word_valid;
  assign word_ready = take;
  assign row_end = take & word_last;

  // Count rows, strips and passes
  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      format <= job.format;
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

  // Encode every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    encode_texel u_encode_texel (
      .clk    (gated_clk),
      .enable (enable),
      .format (format),
      .texel  (word_data[lane]),
      .raw    (texel_data[lane])
    );
  end

  // Carry mask and row end with the encoders
  logic [ENCODE_LATENCY-1:0]            stage_valid;
  logic [ENCODE_LATENCY-1:0][LANES-1:0] stage_mask;
  logic [ENCODE_LATENCY-1:0]            stage_last;

  always_ff @(posedge gated_clk) begin
    if (flush)
      stage_valid <= '0;
    else if (enable)
      stage_valid <= {stage_valid[ENCODE_LATENCY-2:0], take};
  end

  always_ff @(posedge gated_clk) begin
    if (enable) begin
      stage_mask <= {stage_mask[ENCODE_LATENCY-2:0], word_mask};
      stage_last <= {stage_last[ENCODE_LATENCY-2:0], word_last};
    end
  end

  assign texel_valid = stage_valid[ENCODE_LATENCY-1];
  assign texel_mask = stage_mask[ENCODE_LATENCY-1];
  assign texel_last = stage_last[ENCODE_LATENCY-1];

  assign busy = word_valid | (|stage_valid);
  assign idle = ~active & ~busy;

endmodule
