// Two-entry skid buffer
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             load;
  logic [WIDTH-1:0] skid_data;

  // The output register loads when it is empty or being taken
  assign load = out_ready | ~out_valid;

  // Control, where in_ready low means the skid entry is full
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (load) begin
      out_valid <= in_valid | ~in_ready;
      in_ready <= 1'b1;
    end else if (in_valid & in_ready) begin
      in_ready <= 1'b0;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= in_ready ? in_data : skid_data;
    end
    if (in_valid & in_ready & ~load) begin
      skid_data <= in_data;
    end
  end

endmodule
