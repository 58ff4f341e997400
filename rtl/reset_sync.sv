// Core reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic async_n;
  logic first_qn;
  logic second_qn;

  // Keep the asynchronous pins quiet in test mode
  assign async_n = rst_n | scan_mode;

  // Set stage 1 in reset, so QN is 0 until the first edge after release
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (async_n),
    .QN     (first_qn)
  );

  // Reset stage 2, so QN holds 1 (rst) until the second edge
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (async_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // Scan mode holds the core out of reset during shift
  assign rst = second_qn & ~scan_mode;

endmodule
