// Re-encode
module encode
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
  input  logic                         filtered_valid,
  output logic                         filtered_ready,
  input  logic [LANES-1:0][63:0]       filtered_data,
  input  logic [LANES-1:0]             filtered_mask,
  input  logic                         filtered_last,
  output logic                         texel_valid,
  input  logic                         texel_ready,
  output logic [LANES-1:0][63:0]       texel_data,
  output logic [LANES-1:0]             texel_mask,
  output logic                         texel_last,
  output logic                         idle
);
endmodule
