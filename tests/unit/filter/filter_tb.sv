// Filter unit testbench
module filter_tb;

  import mipgen_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // Filter channel
  typedef struct {
    logic [2:0][15:0] taps;
    logic [2:0][14:0] weights;
    logic [15:0]      result;
  } channel_vector_t;

  channel_vector_t channel_vectors[$];

  logic        channel_enable = 1'b0;
  logic [15:0] tap0 = '0;
  logic [15:0] tap1 = '0;
  logic [15:0] tap2 = '0;
  logic [14:0] weight0 = '0;
  logic [14:0] weight1 = '0;
  logic [14:0] weight2 = '0;
  logic [15:0] result;

  filter_channel u_channel (
    .clk     (clk),
    .enable  (channel_enable),
    .tap0    (tap0),
    .tap1    (tap1),
    .tap2    (tap2),
    .weight0 (weight0),
    .weight1 (weight1),
    .weight2 (weight2),
    .result  (result)
  );

  task automatic load_channel(input string path);
    int file;
    logic [15:0] fields[7];
    channel_vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                   fields[5], fields[6]) == 7) begin
      vector.taps = {fields[2], fields[1], fields[0]};
      vector.weights = {fields[5][14:0], fields[4][14:0], fields[3][14:0]};
      vector.result = fields[6];
      channel_vectors.push_back(vector);
    end
    $fclose(file);
  endtask

  // Feed the vectors with random stalls and check each after the latency
  task automatic run_channel();
    int sent = 0;
    int edges = 0;
    logic [15:0] held;
    channel_vector_t vector;
    while (edges < channel_vectors.size() + FILTER_LATENCY - 1) begin
      @(negedge clk);
      channel_enable = ($urandom_range(3) != 0);
      vector = channel_vectors[(sent < channel_vectors.size()) ? sent : 0];
      {tap2, tap1, tap0} = vector.taps;
      {weight2, weight1, weight0} = vector.weights;
      held = result;
      @(posedge clk);
      #1;
      if (!channel_enable) begin
        if (result !== held) begin
          failed++;
          $display("channel: result changed while stalled");
        end
      end else begin
        sent++;
        edges++;
        if (edges >= FILTER_LATENCY) begin
          vector = channel_vectors[edges - FILTER_LATENCY];
          if (result === vector.result) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 20) begin
              $display("channel: taps %h %h %h weights %0d %0d %0d expected %h got %h",
                       vector.taps[0], vector.taps[1], vector.taps[2], vector.weights[0],
                       vector.weights[1], vector.weights[2], vector.result, result);
            end
          end
        end
      end
      if (channel_enable && edges % 10000 == 0 && edges > 0) begin
        $display("channel: %0d of %0d vectors", edges, channel_vectors.size());
      end
    end
    $display("channel: done, %0d vectors", channel_vectors.size());
  endtask

  // Weight generators, two lanes for the horizontal axis and one for the vertical
  typedef struct {
    logic [3:0]       op;
    logic [15:0]      argument;
    logic [1:0][2:0][15:0] expected;
  } weight_step_t;

  logic        weights_rst = 1'b1;
  logic [1:0]  weights_setup = '0;
  logic [1:0]  weights_load = '0;
  logic [1:0]  weights_advance = '0;
  logic [1:0]  weights_ready;
  logic [14:0] weights_size[2] = '{default: '0};
  logic [13:0] weights_start[2] = '{default: '0};

  logic [1:0][14:0] wide0;
  logic [1:0][14:0] wide1;
  logic [1:0][14:0] wide2;
  logic [0:0][14:0] narrow0;
  logic [0:0][14:0] narrow1;
  logic [0:0][14:0] narrow2;

  filter_weights #(
    .LANES (2)
  ) u_weights_wide (
    .clk         (clk),
    .rst         (weights_rst),
    .size        (weights_size[0]),
    .setup       (weights_setup[0]),
    .ready       (weights_ready[0]),
    .load        (weights_load[0]),
    .start_index (weights_start[0]),
    .advance     (weights_advance[0]),
    .weight0     (wide0),
    .weight1     (wide1),
    .weight2     (wide2)
  );

  filter_weights #(
    .LANES (1)
  ) u_weights_narrow (
    .clk         (clk),
    .rst         (weights_rst),
    .size        (weights_size[1]),
    .setup       (weights_setup[1]),
    .ready       (weights_ready[1]),
    .load        (weights_load[1]),
    .start_index (weights_start[1]),
    .advance     (weights_advance[1]),
    .weight0     (narrow0),
    .weight1     (narrow1),
    .weight2     (narrow2)
  );

  function automatic logic [1:0][2:0][15:0] observed(input int which);
    logic [1:0][2:0][15:0] weights;
    weights = '0;
    if (which == 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        weights[lane] = {1'b0, wide2[lane], 1'b0, wide1[lane], 1'b0, wide0[lane]};
      end
    end else begin
      weights[0] = {1'b0, narrow2[0], 1'b0, narrow1[0], 1'b0, narrow0[0]};
    end
    return weights;
  endfunction

  task automatic run_weights(input int which, input string name, input string path);
    int file;
    int steps = 0;
    int size = 0;
    int index = 0;
    int timeout;
    weight_step_t step;
    logic [1:0][2:0][15:0] held;
    logic [1:0][2:0][15:0] got;
    logic good;
    logic [15:0] fields[8];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                   fields[5], fields[6], fields[7]) == 8) begin
      step.op = fields[0][3:0];
      step.argument = fields[1];
      step.expected = {fields[7], fields[6], fields[5], fields[4], fields[3], fields[2]};
      steps++;

      // An idle clock now and then must leave the weights alone
      if ($urandom_range(7) == 0 && step.op != 0) begin
        held = observed(which);
        @(negedge clk);
        @(negedge clk);
        if (observed(which) !== held) begin
          failed++;
          $display("%s: weights changed without a load or advance", name);
        end
      end

      @(negedge clk);
      case (step.op)
        4'd0: begin
          size = int'(step.argument);
          weights_size[which] = step.argument[14:0];
          weights_setup[which] = 1'b1;
          @(negedge clk);
          weights_setup[which] = 1'b0;
          if (weights_ready[which] !== 1'b0) begin
            failed++;
            $display("%s: ready stayed high after setup", name);
          end
          timeout = 0;
          while (weights_ready[which] !== 1'b1 && timeout < 100) begin
            @(negedge clk);
            timeout++;
          end
          if (weights_ready[which] === 1'b1) begin
            passed++;
          end else begin
            failed++;
            $display("%s: size %0d never became ready", name, size);
          end
          continue;
        end
        4'd1: begin
          index = int'(step.argument);
          weights_start[which] = step.argument[13:0];
          weights_load[which] = 1'b1;
        end
        default: begin
          index += (which == 0) ? 2 : 1;
          weights_advance[which] = 1'b1;
        end
      endcase
      @(negedge clk);
      weights_load[which] = 1'b0;
      weights_advance[which] = 1'b0;

      // Compare every lane that has an output
      got = observed(which);
      good = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 0; w < 3; w++) begin
          if (step.expected[lane][w] != 16'hFFFF && got[lane][w] !== step.expected[lane][w]) begin
            good = 1'b0;
          end
        end
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("%s: size %0d output %0d expected %0d %0d %0d / %0d %0d %0d got %0d %0d %0d / %0d %0d %0d",
                   name, size, index, step.expected[0][0], step.expected[0][1], step.expected[0][2],
                   step.expected[1][0], step.expected[1][1], step.expected[1][2],
                   got[0][0], got[0][1], got[0][2], got[1][0], got[1][1], got[1][2]);
        end
      end
      if (steps % 10000 == 0) begin
        $display("%s: %0d steps", name, steps);
      end
    end
    $fclose(file);
    $display("%s: done, %0d steps", name, steps);
  endtask

  string channel_path;
  string weights2_path;
  string weights1_path;

  initial begin
    if (!$value$plusargs("channel=%s", channel_path) || !$value$plusargs("weights2=%s", weights2_path)
        || !$value$plusargs("weights1=%s", weights1_path)) begin
      $display("usage: +channel=FILE +weights2=FILE +weights1=FILE");
      $finish;
    end
    load_channel(channel_path);
    $display("loaded %0d channel vectors", channel_vectors.size());
    repeat (3) @(negedge clk);
    weights_rst = 1'b0;
    fork
      run_channel();
      run_weights(0, "weights x2", weights2_path);
      run_weights(1, "weights x1", weights1_path);
    join
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
