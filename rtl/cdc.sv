// Launch and completion crossing
module cdc
  import mipgen_pkg::*;
(
  input  logic        hclk,
  input  logic        start,
  input  descriptor_t descriptor,
  output logic        core_active,
  output logic        core_reset,
  output logic        done,
  output logic [3:0]  done_error,
  input  logic        clk,
  input  logic        rst,
  output logic        launch_valid,
  input  logic        launch_ready,
  output descriptor_t launch_descriptor,
  input  logic        finish_valid,
  output logic        finish_ready,
  input  logic [3:0]  finish_error,
  input  logic        core_busy
);
endmodule
