// AHB-Lite registers
module ahb_regs
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        start,
  output descriptor_t descriptor,
  input  logic        core_active,
  input  logic        core_reset,
  input  logic        done,
  input  logic [3:0]  done_error
);
endmodule
