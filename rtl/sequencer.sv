// Level sequencer and row scoreboard
module sequencer
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        launch_valid,
  output logic        launch_ready,
  input  descriptor_t launch_descriptor,
  output logic        finish_valid,
  input  logic        finish_ready,
  output logic [3:0]  finish_error,
  output logic        core_busy,
  output logic        job_start,
  output logic        job_abort,
  output descriptor_t job,
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [39:0] ar_addr,
  output logic [7:0]  ar_len,
  input  logic        read_error,
  input  logic        read_idle,
  output logic        source_tail,
  output logic        tail_read_valid,
  input  logic        tail_read_ready,
  output logic [7:0]  tail_read_address,
  input  logic        row_done,
  input  logic        level_done,
  input  logic        tail_row_done,
  input  logic        write_error,
  input  logic        write_idle,
  input  logic        pipeline_idle
);
endmodule
