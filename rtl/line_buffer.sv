// Line buffers
module line_buffer
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         job_start,
  input  logic                         job_abort,
  input  descriptor_t                  job,
  input  logic                         half_valid,
  output logic                         half_ready,
  input  logic [LANES-1:0][63:0]       half_data,
  input  logic [LANES-1:0]             half_mask,
  input  logic                         half_last,
  output logic                         rows_valid,
  input  logic                         rows_ready,
  output logic [2:0][LANES-1:0][63:0]  rows_data,
  output logic [LANES-1:0]             rows_mask,
  output logic                         rows_last,
  output logic                         idle
);
endmodule
