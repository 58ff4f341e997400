// FP16 filter channel

module filter_channel (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] tap0,
  input  logic [15:0] tap1,
  input  logic [15:0] tap2,
  input  logic [14:0] weight0,
  input  logic [14:0] weight1,
  input  logic [14:0] weight2,
  output logic [15:0] result
);

  logic [2:0][15:0] tap;
  logic [2:0][14:0] weight;

  assign tap = {tap2, tap1, tap0};
  assign weight = {weight2, weight1, weight0};

  // Stage 1: decode and compress the products

  logic [2:0]       live;
  logic [2:0]       top_exponent;
  logic [2:0]       infinite;
  logic [2:0]       not_a_number;
  logic [2:0][10:0] significand;
  logic [2:0][4:0]  scale;

  for (genvar k = 0; k < 3; k++) begin : g_decode
    assign live[k] = |weight[k];
    assign top_exponent[k] = &tap[k][14:10];
    assign infinite[k] = live[k] & top_exponent[k] & ~(|tap[k][9:0]);
    assign not_a_number[k] = live[k] & top_exponent[k] & (|tap[k][9:0]);

    // Subnormals share the scale of exponent 1. An infinity or NaN is not
    // masked here because its special result replaces the sum.
    assign significand[k] = {|tap[k][14:10], tap[k][9:0]};
    assign scale[k] = (|tap[k][14:10]) ? tap[k][14:10] - 5'd1 : 5'd0;
  end

  // Significand times weight: 11 partial products and a carry-save tree of
  // five levels. The tree is written out because the mapped tree is too slow.
  function automatic logic [1:0][25:0] compress(input logic [25:0] a, input logic [25:0] b,
                                                input logic [25:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
  endfunction

  logic [2:0][1:0][25:0] tree;

  for (genvar k = 0; k < 3; k++) begin : g_multiply
    logic [10:0][25:0] partial;
    logic [7:0][25:0]  level1;
    logic [5:0][25:0]  level2;
    logic [3:0][25:0]  level3;
    logic [2:0][25:0]  level4;

    for (genvar j = 0; j < 11; j++) begin : g_partial
      assign partial[j] = significand[k][j] ? 26'(weight[k]) << j : 26'd0;
    end

    assign level1[1:0] = compress(partial[0], partial[1], partial[2]);
    assign level1[3:2] = compress(partial[3], partial[4], partial[5]);
    assign level1[5:4] = compress(partial[6], partial[7], partial[8]);
    assign level1[7:6] = partial[10:9];

    assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
    assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
    assign level2[5:4] = level1[7:6];

    assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
    assign level3[3:2] = compress(level2[3], level2[4], level2[5]);

    assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    assign tree[k] = compress(level4[0], level4[1], level4[2]);
  end

  logic [2:0]            negative;
  logic                  positive_infinity;
  logic                  negative_infinity;
  logic [2:0][1:0][25:0] tree_q;
  logic [2:0][4:0]       scale_q;
  logic [2:0]            negative_q;
  logic [6:1]            nan_q;
  logic [6:1]            infinity_q;
  logic [6:1]            infinity_sign_q;

  assign negative = {tap2[15], tap1[15], tap0[15]};
  assign positive_infinity = |(infinite & ~negative);
  assign negative_infinity = |(infinite & negative);

  always_ff @(posedge clk) begin
    if (enable) begin
      tree_q <= tree;
      scale_q <= scale;
      negative_q <= negative;
      nan_q[1] <= (|not_a_number) | (positive_infinity & negative_infinity);
      infinity_q[1] <= positive_infinity | negative_infinity;
      infinity_sign_q[1] <= negative_infinity;
    end
  end

  // Stage 2: finish the products

  logic [2:0][25:0] product;

  for (genvar k = 0; k < 3; k++) begin : g_product
    assign product[k] = tree_q[k][0] + tree_q[k][1];
  end

  logic [2:0][25:0] product_q;
  logic [2:0][4:0]  product_scale_q;
  logic [2:0]       product_negative_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q <= product;
      product_scale_q <= scale_q;
      product_negative_q <= negative_q;
      nan_q[2] <= nan_q[1];
      infinity_q[2] <= infinity_q[1];
      infinity_sign_q[2] <= infinity_sign_q[1];
    end
  end

  // Stage 3: align into the fixed-point sum and compress to two vectors.
  // A negative term enters as its one's complement (shifted in with ones) and
  // needs one added back. Term 0 has its one in the free low bit of the carry
  // vector, term 1 in the carry into the adder, and term 2 after normalizing.

  logic [2:0][57:0] term;
  logic [57:0]      partial_sum;
  logic [57:0]      partial_carry;

  for (genvar k = 0; k < 3; k++) begin : g_align
    assign term[k] = 58'(({{32{product_negative_q[k]}}, product_q[k] ^ {26{product_negative_q[k]}},
                           {31{product_negative_q[k]}}} << product_scale_q[k]) >> 31);
  end

  assign partial_sum = term[0] ^ term[1] ^ term[2];
  assign partial_carry = {(term[0][56:0] & term[1][56:0]) | (term[0][56:0] & term[2][56:0])
                          | (term[1][56:0] & term[2][56:0]), product_negative_q[0]};

  logic [57:0] partial_sum_q;
  logic [57:0] partial_carry_q;
  logic        carry_in_q;
  logic        late_one_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum_q <= partial_sum;
      partial_carry_q <= partial_carry;
      carry_in_q <= product_negative_q[1];
      late_one_q <= product_negative_q[2];
      nan_q[3] <= nan_q[2];
      infinity_q[3] <= infinity_q[2];
      infinity_sign_q[3] <= infinity_sign_q[2];
    end
  end

  // Stage 4: add the two vectors.
  // A negative sum continues as its one's complement, which is one short of
  // the magnitude. With the one still owed by term 2 this leaves at most one
  // to add, in stage 6, and the shifts fill with ones when it is owed.

  logic [57:0] sum;
  logic        sign;

  assign sum = 58'(({partial_sum_q, 1'b1} + {partial_carry_q, carry_in_q}) >> 1);
  assign sign = sum[57];

  logic [56:0] ones_complement_q;
  logic        sign_q;
  logic        add_one_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      ones_complement_q <= sum[56:0] ^ {57{sign}};
      sign_q <= sign;
      add_one_q <= sign ^ late_one_q;
      nan_q[4] <= nan_q[3];
      infinity_q[4] <= infinity_q[3];
      infinity_sign_q[4] <= infinity_sign_q[3];
    end
  end

  // Stage 5: count leading zeros and shift by a multiple of 8.
  // Only bits 56 to 25 are counted, since the shift stops at 32 at the
  // subnormal boundary (significand in bits 24 to 14).

  logic [31:0] zero_leaf;

  assign zero_leaf = ~ones_complement_q[56:25];

  for (genvar level = 1; level <= 5; level++) begin : g_count
    localparam int GROUPS = 32 >> level;

    logic [GROUPS-1:0]            zero;
    logic [GROUPS-1:0][level-1:0] count;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (level == 1) begin : g_pair
        assign zero[group] = zero_leaf[2 * group + 1] & zero_leaf[2 * group];
        assign count[group] = zero_leaf[2 * group + 1];
      end else begin : g_merge
        logic high_zero;

        assign high_zero = g_count[level - 1].zero[2 * group + 1];
        assign zero[group] = high_zero & g_count[level - 1].zero[2 * group];
        assign count[group] = high_zero ? {1'b1, g_count[level - 1].count[2 * group]}
                                        : {1'b0, g_count[level - 1].count[2 * group + 1]};
      end
    end
  end

  logic [5:0]  normalize;
  logic [56:0] coarse;

  assign normalize = g_count[5].zero[0] ? 6'd32 : {1'b0, g_count[5].count[0]};
  assign coarse = 57'(({ones_complement_q, {32{add_one_q}}} << {normalize[5:3], 3'd0}) >> 32);

  logic [56:0] coarse_q;
  logic [2:0]  fine_q;
  logic [5:0]  exponent_q;
  logic        coarse_sign_q;
  logic        coarse_add_one_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      coarse_q <= coarse;
      fine_q <= normalize[2:0];
      exponent_q <= 6'd32 - normalize;
      coarse_sign_q <= sign_q;
      coarse_add_one_q <= add_one_q;
      nan_q[5] <= nan_q[4];
      infinity_q[5] <= infinity_q[4];
      infinity_sign_q[5] <= infinity_sign_q[4];
    end
  end

  // Stage 6: fine shift, then add the owed one.
  // The low 45 bits are all ones exactly when that one carries into bit 45,
  // and then nothing is left below the round bit.

  logic [56:0] normalized;
  logic        carry;
  logic [12:0] upper;
  logic        sticky;

  assign normalized = 57'(({coarse_q, {7{coarse_add_one_q}}} << fine_q) >> 7);
  assign carry = coarse_add_one_q & (&normalized[44:0]);
  assign upper = {1'b0, normalized[56:45]} + {12'd0, carry};
  assign sticky = coarse_add_one_q ? ~carry : |normalized[44:0];

  logic [12:0] upper_q;
  logic        sticky_q;
  logic [5:0]  result_exponent_q;
  logic        result_sign_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      upper_q <= upper;
      sticky_q <= sticky;
      result_exponent_q <= exponent_q;
      result_sign_q <= coarse_sign_q;
      nan_q[6] <= nan_q[5];
      infinity_q[6] <= infinity_q[5];
      infinity_sign_q[6] <= infinity_sign_q[5];
    end
  end

  // Stage 7: round to nearest even and pack.
  // The hidden bit carries into the exponent field, and so does a rounding
  // carry. A significand of 2048 (the owed one made a power of two) adds two.

  logic        round_up;
  logic [16:0] packed_magnitude;
  logic [15:0] rounded;

  assign round_up = upper_q[0] & (sticky_q | upper_q[1]);
  assign packed_magnitude = {1'b0, result_exponent_q, 10'd0} + {5'd0, upper_q[12:1]} + {16'd0, round_up};

  always_comb begin
    if (nan_q[6])
      rounded = 16'h7E00;
    else if (infinity_q[6])
      rounded = {infinity_sign_q[6], 15'h7C00};
    else if (packed_magnitude >= 17'h7C00)
      rounded = {result_sign_q, 15'h7C00};
    else if (packed_magnitude == 17'd0)
      rounded = 16'h0000;
    else
      rounded = {result_sign_q, packed_magnitude[14:0]};
  end

  always_ff @(posedge clk) begin
    if (enable)
      result <= rounded;
  end

endmodule
