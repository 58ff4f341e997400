// AXI read channels
module axi_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         job_abort,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         read_error,
  output logic         read_idle
);
endmodule
