// ASAP7 cell models for simulation

// Integrated clock gate
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Flop with QN and asynchronous active-low set and reset
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
