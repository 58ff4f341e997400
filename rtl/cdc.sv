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

  // Fabric side
  logic launch_request;
  logic launch_acknowledged;
  logic finish_requested;
  logic finish_acknowledge;
  logic finished;
  logic busy_seen;

  // Core side
  logic       launch_request_seen;
  logic       launch_acknowledge;
  logic       finish_request;
  logic [3:0] finish_code;
  logic       finish_acknowledge_seen;
  logic       busy_held;

  // Synchronize into hclk
  synchronizer u_core_reset_sync (
    .clk (hclk),
    .d   (rst),
    .q   (core_reset)
  );

  synchronizer u_launch_acknowledge_sync (
    .clk (hclk),
    .d   (launch_acknowledge),
    .q   (launch_acknowledged)
  );

  synchronizer u_finish_request_sync (
    .clk (hclk),
    .d   (finish_request),
    .q   (finish_requested)
  );

  synchronizer u_busy_sync (
    .clk (hclk),
    .d   (busy_held),
    .q   (busy_seen)
  );

  // Synchronize into clk
  synchronizer u_launch_request_sync (
    .clk (clk),
    .d   (launch_request),
    .q   (launch_request_seen)
  );

  synchronizer u_finish_acknowledge_sync (
    .clk (clk),
    .d   (finish_acknowledge),
    .q   (finish_acknowledge_seen)
  );

  // Launch register, which has no reset so that a fabric reset cannot clear a job before the core copies it
  always_ff @(posedge hclk) begin
    if (start) begin
      launch_descriptor <= descriptor;
    end
  end

  // Launch request, cleared by the core reset and not by hresetn, so a fabric reset leaves a job alone
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      launch_request <= 1'b0;
    end else if (start) begin
      launch_request <= 1'b1;
    end else if (launch_acknowledged) begin
      launch_request <= 1'b0;
    end
  end

  // Completion acknowledge and code, also kept through hresetn so that a completion during it is consumed
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      finish_acknowledge <= 1'b0;
      finished <= 1'b0;
    end else begin
      finish_acknowledge <= finish_requested;
      if (finish_requested & ~finish_acknowledge) begin
        finished <= 1'b1;
      end else if (done) begin
        finished <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (finish_requested & ~finish_acknowledge) begin
      done_error <= finish_code;
    end
  end

  assign core_active = core_reset | launch_request | launch_acknowledged | busy_seen;

  // Pulse done once the core busy has fallen, so that BUSY reads 0 when DONE rises
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else begin
      done <= finished & ~done & ~core_active;
    end
  end

  // Offer the launch to the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
      launch_acknowledge <= 1'b0;
    end else begin
      launch_valid <= launch_request_seen & ~launch_acknowledge & ~(launch_valid & launch_ready);
      launch_acknowledge <= launch_request_seen & (launch_acknowledge | (launch_valid & launch_ready));
    end
  end

  // Take the completion and hold its code until the fabric acknowledges it
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_ready <= 1'b0;
      finish_request <= 1'b0;
    end else begin
      finish_ready <= ~finish_request & ~finish_acknowledge_seen & ~(finish_valid & finish_ready);
      if (finish_valid & finish_ready) begin
        finish_request <= 1'b1;
      end else if (finish_acknowledge_seen) begin
        finish_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid & finish_ready) begin
      finish_code <= finish_error;
    end
  end

  // Core busy as seen by the fabric, held until the completion handshake has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_held <= 1'b0;
    end else begin
      busy_held <= core_busy | launch_valid | launch_acknowledge | finish_valid | finish_request | finish_acknowledge_seen;
    end
  end

endmodule
