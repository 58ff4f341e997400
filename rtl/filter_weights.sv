// Filter weight generator

module filter_weights #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [14:0]            size,
  input  logic                   setup,
  output logic                   ready,
  input  logic                   load,
  input  logic [13:0]            start_index,
  input  logic                   advance,
  output logic [LANES-1:0][14:0] weight0,
  output logic [LANES-1:0][14:0] weight1,
  output logic [LANES-1:0][14:0] weight2
);

  // Step through setup: divide, start the sums, spread the lanes, close
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DIVIDE,
    PHASE_START,
    PHASE_SPREAD,
    PHASE_TOTAL,
    PHASE_CLOSE
  } phase_t;

  phase_t      phase;
  logic        odd_size;
  logic [4:0]  divide_count;
  logic [14:0] remainder;
  logic [29:0] reciprocal;

  assign odd_size = size[0] & (|size[14:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      ready <= 1'b0;
    end else if (setup) begin
      phase <= PHASE_DIVIDE;
      ready <= 1'b0;
    end else begin
      case (phase)
        PHASE_DIVIDE: begin
          if (divide_count == 5'd29 || !odd_size)
            phase <= PHASE_START;
        end
        PHASE_START: begin
          phase <= PHASE_SPREAD;
        end
        PHASE_SPREAD: begin
          phase <= PHASE_TOTAL;
        end
        PHASE_TOTAL: begin
          phase <= PHASE_CLOSE;
        end
        PHASE_CLOSE: begin
          phase <= PHASE_IDLE;
          ready <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Divide 2^30 by the size, one restoring step a clock
  logic [15:0] trial;

  assign trial = {remainder, 1'b0} - {1'b0, size};

  always_ff @(posedge clk) begin
    if (setup) begin
      remainder <= 15'd1;
      divide_count <= 5'd0;
    end else if (phase == PHASE_DIVIDE) begin
      remainder <= trial[15] ? {remainder[13:0], 1'b0} : trial[14:0];
      reciprocal <= {reciprocal[28:0], ~trial[15]};
      divide_count <= divide_count + 5'd1;
    end else if (phase == PHASE_START && !odd_size) begin
      reciprocal <= 30'd0;
    end
  end

  // First sums, biased by 2^15 so that a weight is the top 15 bits of its sum.
  // 2n * R = 2^30 - R - remainder, which gives n * R without a multiplier.
  // Even sizes and size 1 use R = 0 and a constant first sum.
  logic [30:0] first_sum0;
  logic [30:0] first_sum2;

  always_comb begin
    if (odd_size) begin
      first_sum0 = 31'((32'h4001_0000 - {2'd0, reciprocal} - {17'd0, remainder}) >> 1);
      first_sum2 = {1'b0, reciprocal} + 31'h0000_8000;
    end else if (size[14:1] == 14'd0) begin
      first_sum0 = 31'h4000_8000;
      first_sum2 = 31'h0000_8000;
    end else begin
      first_sum0 = 31'h2000_8000;
      first_sum2 = 31'h0000_8000;
    end
  end

  // Middle weight.
  // The two biased sums of an output always add up to the same K, so
  // w1 = 2^14 - (K >> 16), plus one when the low half of sum 0 is above the
  // low half of K.
  logic [LANES-1:0][30:0] base_sum0;
  logic [LANES-1:0][30:0] base_sum2;
  logic [30:0]            total;
  logic [30:0]            total_q;
  logic [15:0]            total_low;
  logic [14:0]            middle;
  logic [14:0]            middle_plus;

  assign total = base_sum0[0] + base_sum2[0];

  // Register the total first, so that the add and the subtract take a clock each
  always_ff @(posedge clk) begin
    if (phase == PHASE_TOTAL)
      total_q <= total;
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CLOSE) begin
      total_low <= total_q[15:0];
      middle <= 15'h4000 - total_q[30:16];
      middle_plus <= 15'h4001 - total_q[30:16];
    end
  end

  // Strip start.
  // A load at a new start index (the next strip, 256 outputs on) moves the base
  // sums on by 256 R, which costs one adder pair a lane and no multiplier.
  // Setup returns the base to output 0, so a pass loads its strips in order.
  logic [13:0] base_index;
  logic        next_strip;

  assign next_strip = load & (start_index != base_index);

  always_ff @(posedge clk) begin
    if (phase == PHASE_CLOSE)
      base_index <= 14'd0;
    else if (next_strip)
      base_index <= start_index;
  end

  // Running sums of every lane
  logic [LANES-1:0][30:0] sum0;
  logic [LANES-1:0][30:0] sum2;
  logic [LANES-1:0][14:0] middle_weight;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [30:0] base_step;
    logic [30:0] base_next0;
    logic [30:0] base_next2;
    logic [30:0] step0;
    logic [30:0] step2;
    logic [30:0] next0;
    logic [30:0] next2;
    logic        above_base_next;
    logic        above_base;
    logic        above_step;
    logic        above;

    // Spread the lanes once, then step by a whole strip
    assign base_step = (phase == PHASE_SPREAD) ? 31'(reciprocal * k) : {1'b0, reciprocal} << 8;
    assign base_next0 = base_sum0[k] - base_step;
    assign base_next2 = base_sum2[k] + base_step;

    always_ff @(posedge clk) begin
      if (phase == PHASE_START) begin
        base_sum0[k] <= first_sum0;
        base_sum2[k] <= first_sum2;
      end else if (phase == PHASE_SPREAD || next_strip) begin
        base_sum0[k] <= base_next0;
        base_sum2[k] <= base_next2;
      end
    end

    // Compare every candidate sum before the select, so that the stall enable drives muxes only
    assign step0 = sum0[k] - 31'(reciprocal * LANES);
    assign step2 = sum2[k] + 31'(reciprocal * LANES);
    assign above_base_next = base_next0[15:0] > total_low;
    assign above_base = base_sum0[k][15:0] > total_low;
    assign above_step = step0[15:0] > total_low;

    // Select the sums of the next outputs
    always_comb begin
      if (next_strip) begin
        next0 = base_next0;
        next2 = base_next2;
        above = above_base_next;
      end else if (load) begin
        next0 = base_sum0[k];
        next2 = base_sum2[k];
        above = above_base;
      end else begin
        next0 = step0;
        next2 = step2;
        above = above_step;
      end
    end

    always_ff @(posedge clk) begin
      if (load || advance) begin
        sum0[k] <= next0;
        sum2[k] <= next2;
        middle_weight[k] <= above ? middle_plus : middle;
      end
    end

    assign weight0[k] = sum0[k][30:16];
    assign weight1[k] = middle_weight[k];
    assign weight2[k] = sum2[k][30:16];
  end

endmodule
