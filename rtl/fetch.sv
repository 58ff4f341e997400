// Fetch and unpack
module fetch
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
  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [255:0]              beat_data,
  output logic                      texel_valid,
  input  logic                      texel_ready,
  output logic [2*LANES-1:0][63:0]  texel_data,
  output logic [2*LANES-1:0]        texel_mask,
  output logic                      texel_last,
  output logic                      idle
);

  localparam int TEXELS = 2 * LANES;
  localparam int NARROW_STEPS = 8 / TEXELS;
  localparam int WIDE_STEPS = 4 / TEXELS;

  // Gate the unit clock
  logic gated_clk;
  logic busy;
  logic flush;

  assign flush = rst | job_abort;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | job_start | job_abort | beat_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Beat register
  logic         held_valid;
  logic         held_ready;
  logic [255:0] held_beat;

  skid_buffer #(
    .WIDTH (256)
  ) u_skid_buffer (
    .clk       (gated_clk),
    .rst       (flush),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .out_valid (held_valid),
    .out_ready (held_ready),
    .out_data  (held_beat)
  );

  // Level position
  logic        active;
  logic [2:0]  format;
  logic        wide;
  logic [14:0] width;
  logic [14:0] height;
  logic [14:0] strip_left;
  logic [13:0] row;
  logic [9:0]  strip_texels;
  logic [9:0]  row_left;
  logic        row_end;
  logic [1:0]  step;

  logic        last_row;
  logic        last_strip;
  logic        beat_end;
  logic        take;
  logic        enable;

  assign enable = texel_ready;
  assign last_row = ({1'b0, row} == height - 15'd1);
  assign last_strip = (strip_left <= 15'd256);

  // Hold each beat for the clocks that it feeds
  always_comb begin
    if (wide)
      beat_end = row_end | (step == 2'(WIDE_STEPS - 1));
    else
      beat_end = row_end | (step == 2'(NARROW_STEPS - 1));
  end

  assign take = enable & active & held_valid;
  assign held_ready = take & beat_end;

  // Next level
  logic [14:0] next_width;
  logic [14:0] next_height;
  logic [14:0] start_outputs;

  assign next_width = (width[14:1] == 14'd0) ? 15'd1 : {1'b0, width[14:1]};
  assign next_height = (height[14:1] == 14'd0) ? 15'd1 : {1'b0, height[14:1]};
  assign start_outputs = (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};

  // Size the rows of the next strip from the outputs they feed
  logic [14:0] load_width;
  logic [14:0] load_outputs;
  logic [9:0]  load_texels;
  logic        strip_change;

  always_comb begin
    if (job_start) begin
      load_width = job.width;
      load_outputs = start_outputs;
    end else if (last_strip) begin
      load_width = next_width;
      load_outputs = (next_width[14:1] == 14'd0) ? 15'd1 : {1'b0, next_width[14:1]};
    end else begin
      load_width = width;
      load_outputs = strip_left - 15'd256;
    end
  end

  assign load_texels = (load_width == 15'd1) ? 10'd1 : {((load_outputs > 15'd256) ? 9'd256 : load_outputs[8:0]), load_width[0]};
  assign strip_change = job_start | (take & row_end & last_row);

  // Latch the job
  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      format <= job.format;
      wide <= (job.format == FORMAT_RGBA16F);
    end
    if (strip_change) begin
      width <= load_width;
      strip_left <= load_outputs;
      strip_texels <= load_texels;
    end
    if (job_start)
      height <= job.height;
    else if (take & row_end & last_row & last_strip)
      height <= next_height;
  end

  // Count the texels left in the row, so that the row end comes from a flop
  always_ff @(posedge gated_clk) begin
    if (strip_change) begin
      row_left <= load_texels;
      row_end <= (load_texels <= 10'(TEXELS));
    end else if (take & row_end) begin
      row_left <= strip_texels;
      row_end <= (strip_texels <= 10'(TEXELS));
    end else if (take) begin
      row_left <= row_left - 10'(TEXELS);
      row_end <= (row_left <= 10'(2 * TEXELS));
    end
  end

  // Count passes, rows and beat steps
  always_ff @(posedge gated_clk) begin
    if (flush) begin
      active <= 1'b0;
      row <= 14'd0;
      step <= 2'd0;
    end else if (job_start) begin
      active <= (job.width != 15'd1) | (job.height != 15'd1);
      row <= 14'd0;
      step <= 2'd0;
    end else if (take) begin
      step <= beat_end ? 2'd0 : step + 2'd1;
      if (row_end) begin
        if (last_row) begin
          row <= 14'd0;
          if (last_strip)
            active <= (next_width != 15'd1) | (next_height != 15'd1);
        end else begin
          row <= row + 14'd1;
        end
      end
    end
  end

  // Pick the texels of this clock
  logic [TEXELS-1:0][63:0] raw;
  logic [TEXELS-1:0]       mask;

  for (genvar lane = 0; lane < TEXELS; lane++) begin : g_select
    always_comb begin
      raw[lane] = 64'd0;
      for (int index = 0; index < NARROW_STEPS; index++) begin
        if (!wide && step == 2'(index))
          raw[lane][31:0] = held_beat[32 * (TEXELS * index + lane) +: 32];
      end
      for (int index = 0; index < WIDE_STEPS; index++) begin
        if (wide && step == 2'(index))
          raw[lane] = held_beat[64 * (TEXELS * index + lane) +: 64];
      end
    end

    assign mask[lane] = (row_left > 10'(lane));
  end

  // Unpack
  for (genvar lane = 0; lane < TEXELS; lane++) begin : g_unpack
    unpack_texel u_unpack_texel (
      .clk    (gated_clk),
      .enable (enable),
      .format (format),
      .raw    (raw[lane]),
      .texel  (texel_data[lane])
    );
  end

  // Carry mask and row end with the unpackers
  logic              valid_q1;
  logic [TEXELS-1:0] mask_q1;
  logic              last_q1;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      valid_q1 <= 1'b0;
      texel_valid <= 1'b0;
    end else if (enable) begin
      valid_q1 <= take;
      texel_valid <= valid_q1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (enable) begin
      mask_q1 <= mask;
      last_q1 <= row_end;
      texel_mask <= mask_q1;
      texel_last <= last_q1;
    end
  end

  assign busy = held_valid | valid_q1 | texel_valid;
  assign idle = ~active & ~busy;

endmodule
