// Output queue with credits
module credit_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             issue,
  output logic             room,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       stored;
  logic [COUNT_BITS-1:0]       credits_used;
  logic                        pop;

  assign pop = out_valid & out_ready;
  assign out_valid = stored != '0;
  assign out_data = entry[read_pointer];
  assign empty = stored == '0;

  // A credit is taken when a word enters the pipeline ahead of the queue and returned when the word leaves the
  // queue, so the pipeline never has to stop
  assign room = credits_used != COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (in_valid)
      entry[write_pointer] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credits_used <= '0;
    end else begin
      if (in_valid)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      stored <= stored + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
      credits_used <= credits_used + COUNT_BITS'(issue) - COUNT_BITS'(pop);
    end
  end

endmodule
