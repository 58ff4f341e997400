// Fetch and unpack
module fetch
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
  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [255:0]              beat_data,
  output logic                      texel_valid,
  input  logic                      texel_ready,
  output logic [2*LANES-1:0][63:0]  texel_data,
  output logic [2*LANES-1:0]        texel_mask,
  output logic                      texel_last,
  output logic                      idle
);
endmodule
