// Format unit testbench
module format_tb;

  import mipgen_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Vector lists
  typedef struct {
    logic [2:0] format;
    logic [63:0] in;
    logic [63:0] out;
  } vector_t;

  vector_t unpack_vectors[$];
  vector_t encode_vectors[$];

  task automatic load(input string path, ref vector_t vectors[$]);
    int file;
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%h %h %h", vector.format, vector.in, vector.out) == 3) begin
      vectors.push_back(vector);
    end
    $fclose(file);
  endtask

  // Units under test
  logic unpack_enable = 1'b0;
  logic [2:0] unpack_format = 3'd0;
  logic [63:0] unpack_raw = 64'd0;
  logic [63:0] unpack_texel_out;

  unpack_texel u_unpack (
    .clk    (clk),
    .enable (unpack_enable),
    .format (unpack_format),
    .raw    (unpack_raw),
    .texel  (unpack_texel_out)
  );

  logic encode_enable = 1'b0;
  logic [2:0] encode_format = 3'd0;
  logic [63:0] encode_texel_in = 64'd0;
  logic [63:0] encode_raw_out;

  encode_texel u_encode (
    .clk    (clk),
    .enable (encode_enable),
    .format (encode_format),
    .texel  (encode_texel_in),
    .raw    (encode_raw_out)
  );

  // Feed one stream with random stalls and check it after the latency
  int passed = 0;
  int failed = 0;

  task automatic run(input string name, input int latency, ref vector_t vectors[$],
                     ref logic enable, ref logic [2:0] format, ref logic [63:0] in,
                     ref logic [63:0] out);
    int sent = 0;
    int edges = 0;
    logic [63:0] held;
    while (edges < vectors.size() + latency - 1) begin
      @(negedge clk);
      enable = ($urandom_range(3) != 0);
      format = (sent < vectors.size()) ? vectors[sent].format : 3'd0;
      in = (sent < vectors.size()) ? vectors[sent].in : 64'd0;
      held = out;
      @(posedge clk);
      #1;
      if (!enable) begin
        if (out !== held) begin
          failed++;
          $display("%s: output changed while stalled", name);
        end
      end else begin
        sent++;
        edges++;
        if (edges >= latency) begin
          if (out === vectors[edges - latency].out) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 20) begin
              $display("%s: format %0d in %h expected %h got %h", name,
                       vectors[edges - latency].format, vectors[edges - latency].in,
                       vectors[edges - latency].out, out);
            end
          end
        end
      end
      if (edges % 50000 == 0 && enable && edges > 0) begin
        $display("%s: %0d of %0d vectors", name, edges, vectors.size());
      end
    end
    $display("%s: done, %0d vectors", name, vectors.size());
  endtask

  string unpack_path;
  string encode_path;

  initial begin
    if (!$value$plusargs("unpack=%s", unpack_path) || !$value$plusargs("encode=%s", encode_path)) begin
      $display("usage: +unpack=FILE +encode=FILE");
      $finish;
    end
    load(unpack_path, unpack_vectors);
    load(encode_path, encode_vectors);
    $display("loaded %0d unpack and %0d encode vectors", unpack_vectors.size(), encode_vectors.size());
    fork
      run("unpack", UNPACK_LATENCY, unpack_vectors, unpack_enable, unpack_format, unpack_raw, unpack_texel_out);
      run("encode", ENCODE_LATENCY, encode_vectors, encode_enable, encode_format, encode_texel_in, encode_raw_out);
    join
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
