// Write-back and AXI write channels
module write_back
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  job_start,
  input  logic                  job_abort,
  input  descriptor_t           job,
  input  logic                  texel_valid,
  output logic                  texel_ready,
  input  logic [LANES-1:0][63:0] texel_data,
  input  logic [LANES-1:0]      texel_mask,
  input  logic                  texel_last,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [1:0]            m_axi_bresp,
  output logic                  tail_write_valid,
  output logic [7:0]            tail_write_address,
  output logic [255:0]          tail_write_data,
  output logic                  row_done,
  output logic                  level_done,
  output logic                  tail_row_done,
  output logic                  write_error,
  output logic                  write_idle
);
endmodule
