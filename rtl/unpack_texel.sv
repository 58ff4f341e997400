// Texel unpack
module unpack_texel
  import mipgen_pkg::*;
  import srgb_tables_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  format,
  input  logic [63:0] raw,
  output logic [63:0] texel
);

  // The quotient c / (2^n - 1) is the n-bit code repeated after the binary
  // point, so the normalized code repeated gives the mantissa and round bit.
  // The bits beyond are never all zero, so rounding only adds the round bit,
  // and only the all-ones code carries into the exponent (giving 1.0).
  function automatic logic [15:0] unorm8_to_half(input logic [7:0] code);
    logic [2:0] zeros;
    logic [7:0] normal;
    logic [10:0] tail;
    zeros = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (code[i]) begin
        zeros = 3'(7 - i);
      end
    end
    normal = code << zeros;
    tail = {normal[6:0], normal[7:4]};
    if (code == 8'd0) begin
      unorm8_to_half = 16'h0000;
    end else begin
      unorm8_to_half = {1'b0, 5'd14 - 5'(zeros), tail[10:1]} + 16'(tail[0]);
    end
  endfunction

  function automatic logic [15:0] unorm10_to_half(input logic [9:0] code);
    logic [3:0] zeros;
    logic [9:0] normal;
    logic [10:0] tail;
    zeros = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (code[i]) begin
        zeros = 4'(9 - i);
      end
    end
    normal = code << zeros;
    tail = {normal[8:0], normal[9:8]};
    if (code == 10'd0) begin
      unorm10_to_half = 16'h0000;
    end else begin
      unorm10_to_half = {1'b0, 5'd14 - 5'(zeros), tail[10:1]} + 16'(tail[0]);
    end
  endfunction

  function automatic logic [15:0] unorm2_to_half(input logic [1:0] code);
    logic zeros;
    logic [1:0] normal;
    logic [10:0] tail;
    zeros = ~code[1];
    normal = code << zeros;
    tail = {normal[0], {5{normal}}};
    if (code == 2'd0) begin
      unorm2_to_half = 16'h0000;
    end else begin
      unorm2_to_half = {1'b0, 5'd14 - 5'(zeros), tail[10:1]} + 16'(tail[0]);
    end
  endfunction

  // Register the input
  logic [2:0] format_q;
  logic [63:0] raw_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      format_q <= format;
      raw_q <= raw;
    end
  end

  // Convert each channel
  logic [3:0][15:0] channel;

  always_comb begin
    case (format_q)
      FORMAT_RGBA8: begin
        for (int c = 0; c < 4; c++) begin
          channel[c] = unorm8_to_half(raw_q[8*c +: 8]);
        end
      end
      FORMAT_RGBA8_SRGB: begin
        for (int c = 0; c < 3; c++) begin
          channel[c] = {1'b0, srgb_decode(raw_q[8*c +: 8])};
        end
        channel[3] = unorm8_to_half(raw_q[31:24]);
      end
      FORMAT_RGB10A2: begin
        for (int c = 0; c < 3; c++) begin
          channel[c] = unorm10_to_half(raw_q[10*c +: 10]);
        end
        channel[3] = unorm2_to_half(raw_q[31:30]);
      end
      FORMAT_R11G11B10F: begin
        channel[0] = {1'b0, raw_q[10:0], 4'd0};
        channel[1] = {1'b0, raw_q[21:11], 4'd0};
        channel[2] = {1'b0, raw_q[31:22], 5'd0};
        channel[3] = 16'h3c00;
      end
      default: begin
        channel = raw_q;
      end
    endcase
  end

  // Register the output
  always_ff @(posedge clk) begin
    if (enable) begin
      texel <= channel;
    end
  end

endmodule
