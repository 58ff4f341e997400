// Tail buffer
module tail_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_abort,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [7:0]   read_address,
  output logic         data_valid,
  input  logic         data_ready,
  output logic [255:0] data
);
endmodule
