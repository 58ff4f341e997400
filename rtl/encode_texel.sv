// Texel encode
module encode_texel
  import mipgen_pkg::*;
  import srgb_tables_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  format,
  input  logic [63:0] texel,
  output logic [63:0] raw
);

  function automatic logic is_nan(input logic [14:0] half);
    is_nan = (half[14:10] == 5'd31) && (half[9:0] != 10'd0);
  endfunction

  // The product x * (2^n - 1) is formed exactly as (m << n) - m and scaled so
  // that the integer code lies in bits 33:24. Returns the truncated code and
  // the round-up bit, with the clamps already applied.
  function automatic logic [10:0] unorm_split(input logic [15:0] half, input logic [3:0] bits);
    logic [10:0] significand;
    logic [3:0] shift;
    logic [20:0] product;
    logic [33:0] scaled;
    logic [9:0] code_max;
    significand = {half[14:10] != 5'd0, half[9:0]};
    shift = (half[14:10] == 5'd0) ? 4'd0 : 4'(half[14:10] - 5'd1);
    product = (21'(significand) << bits) - 21'(significand);
    scaled = 34'(product) << shift;
    code_max = 10'((11'd1 << bits) - 11'd1);
    if (half[15] || is_nan(half[14:0])) begin
      unorm_split = 11'd0;
    end else if (half[14:10] >= 5'd15) begin
      unorm_split = {code_max, 1'b0};
    end else begin
      unorm_split = {scaled[33:24], scaled[23] & (scaled[24] | (scaled[22:0] != 23'd0))};
    end
  endfunction

  function automatic logic [10:0] half_to_float11(input logic [15:0] half);
    logic round_up;
    round_up = half[3] & (half[4] | (half[2:0] != 3'd0));
    if (is_nan(half[14:0])) begin
      half_to_float11 = 11'h7e0;
    end else if (half[15]) begin
      half_to_float11 = 11'd0;
    end else begin
      half_to_float11 = half[14:4] + 11'(round_up);
    end
  endfunction

  function automatic logic [9:0] half_to_float10(input logic [15:0] half);
    logic round_up;
    round_up = half[4] & (half[5] | (half[3:0] != 4'd0));
    if (is_nan(half[14:0])) begin
      half_to_float10 = 10'h3f0;
    end else if (half[15]) begin
      half_to_float10 = 10'd0;
    end else begin
      half_to_float10 = half[14:5] + 10'(round_up);
    end
  endfunction

  // The sRGB search compares against the thresholds for every outcome of the
  // bits already found in the same stage and then selects with those bits, so
  // each stage has only one table lookup and one compare in series.

  // Search sRGB code bits 7 to 4
  logic [2:0][3:0] prefix_d1;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic above_7;
      logic [1:0] above_6;
      logic [3:0] above_5;
      logic [7:0] above_4;
      above_7 = texel[16*c +: 15] >= SRGB_THRESHOLD_7;
      for (int i = 0; i < 2; i++) begin
        above_6[i] = texel[16*c +: 15] >= srgb_threshold_6(1'(i));
      end
      for (int i = 0; i < 4; i++) begin
        above_5[i] = texel[16*c +: 15] >= srgb_threshold_5(2'(i));
      end
      for (int i = 0; i < 8; i++) begin
        above_4[i] = texel[16*c +: 15] >= srgb_threshold_4(3'(i));
      end
      prefix_d1[c][3] = above_7;
      prefix_d1[c][2] = above_6[prefix_d1[c][3]];
      prefix_d1[c][1] = above_5[prefix_d1[c][3:2]];
      prefix_d1[c][0] = above_4[prefix_d1[c][3:1]];
    end
  end

  // Register stage 1
  logic [2:0] format_q1;
  logic [63:0] texel_q1;
  logic [2:0][3:0] prefix_q1;

  always_ff @(posedge clk) begin
    if (enable) begin
      format_q1 <= format;
      texel_q1 <= texel;
      prefix_q1 <= prefix_d1;
    end
  end

  // Search sRGB code bits 3 and 2
  logic [2:0][5:0] prefix_d2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic above_3;
      logic [1:0] above_2;
      above_3 = texel_q1[16*c +: 15] >= srgb_threshold_3(prefix_q1[c]);
      for (int i = 0; i < 2; i++) begin
        above_2[i] = texel_q1[16*c +: 15] >= srgb_threshold_2({prefix_q1[c], 1'(i)});
      end
      prefix_d2[c] = {prefix_q1[c], above_3, above_2[above_3]};
    end
  end

  // Scale UNORM channels
  logic [3:0][10:0] unorm_d2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unorm_d2[c] = unorm_split(texel_q1[16*c +: 16], (format_q1 == FORMAT_RGB10A2) ? 4'd10 : 4'd8);
    end
    unorm_d2[3] = unorm_split(texel_q1[63:48], (format_q1 == FORMAT_RGB10A2) ? 4'd2 : 4'd8);
  end

  // Register stage 2
  logic [2:0] format_q2;
  logic [63:0] texel_q2;
  logic [2:0][5:0] prefix_q2;
  logic [3:0][10:0] unorm_q2;

  always_ff @(posedge clk) begin
    if (enable) begin
      format_q2 <= format_q1;
      texel_q2 <= texel_q1;
      prefix_q2 <= prefix_d2;
      unorm_q2 <= unorm_d2;
    end
  end

  // Search sRGB code bits 1 and 0
  logic [2:0][7:0] srgb;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic above_1;
      logic [1:0] above_0;
      above_1 = texel_q2[16*c +: 15] >= srgb_threshold_1(prefix_q2[c]);
      for (int i = 0; i < 2; i++) begin
        above_0[i] = texel_q2[16*c +: 15] >= srgb_threshold_0({prefix_q2[c], 1'(i)});
      end
      srgb[c] = {prefix_q2[c], above_1, above_0[above_1]};
      if (texel_q2[16*c + 15] || is_nan(texel_q2[16*c +: 15])) begin
        srgb[c] = 8'd0;
      end
    end
  end

  // Round UNORM channels
  logic [3:0][9:0] unorm;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      unorm[c] = unorm_q2[c][10:1] + 10'(unorm_q2[c][0]);
    end
  end

  // Pack the raw word
  logic [63:0] raw_d3;

  always_comb begin
    raw_d3 = 64'd0;
    case (format_q2)
      FORMAT_RGBA8: begin
        raw_d3[31:0] = {unorm[3][7:0], unorm[2][7:0], unorm[1][7:0], unorm[0][7:0]};
      end
      FORMAT_RGBA8_SRGB: begin
        raw_d3[31:0] = {unorm[3][7:0], srgb[2], srgb[1], srgb[0]};
      end
      FORMAT_RGB10A2: begin
        raw_d3[31:0] = {unorm[3][1:0], unorm[2], unorm[1], unorm[0]};
      end
      FORMAT_R11G11B10F: begin
        raw_d3[10:0] = half_to_float11(texel_q2[15:0]);
        raw_d3[21:11] = half_to_float11(texel_q2[31:16]);
        raw_d3[31:22] = half_to_float10(texel_q2[47:32]);
      end
      default: begin
        raw_d3 = texel_q2;
      end
    endcase
  end

  // Register the output
  always_ff @(posedge clk) begin
    if (enable) begin
      raw <= raw_d3;
    end
  end

endmodule
