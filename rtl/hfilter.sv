// Horizontal filter
module hfilter
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      job_start,
  input  logic                      job_abort,
  input  descriptor_t               job,
  input  logic                      texel_valid,
  output logic                      texel_ready,
  input  logic [2*LANES-1:0][63:0]  texel_data,
  input  logic [2*LANES-1:0]        texel_mask,
  input  logic                      texel_last,
  output logic                      half_valid,
  input  logic                      half_ready,
  output logic [LANES-1:0][63:0]    half_data,
  output logic [LANES-1:0]          half_mask,
  output logic                      half_last,
  output logic                      idle
);
endmodule
