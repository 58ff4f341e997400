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

  localparam int OUTSTANDING = 16;
  localparam int COUNT_BITS = $clog2(OUTSTANDING + 1);
  localparam int POINTER_BITS = $clog2(OUTSTANDING);

  // Unit clock
  logic unit_clk;
  logic discard;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | ar_valid | ~read_idle | read_error | discard),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // AR port register and skid entries
  logic        port_valid;
  logic [34:0] port_address;
  logic [3:0]  port_length;
  logic [1:0]  hold_count;
  logic [34:0] hold_address [2];
  logic [3:0]  hold_length [2];
  logic        request_accept;
  logic        port_free;
  logic        hold_pop;
  logic        hold_push;
  logic [1:0]  hold_count_next;

  assign request_accept = ar_valid & ar_ready;
  assign port_free = ~port_valid | m_axi_arready;
  assign hold_pop = port_free & (hold_count != 2'd0);
  assign hold_push = request_accept & ~(port_free & (hold_count == 2'd0));
  assign hold_count_next = hold_count + {1'b0, hold_push} - {1'b0, hold_pop};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      if (port_free) begin
        port_valid <= (hold_count != 2'd0) | request_accept;
      end
      hold_count <= hold_count_next;
    end
  end

  // Load the port from the oldest skid entry, else straight from the request
  always_ff @(posedge unit_clk) begin
    if (port_free) begin
      if (hold_count != 2'd0) begin
        port_address <= hold_address[0];
        port_length <= hold_length[0];
      end else begin
        port_address <= ar_addr[39:5];
        port_length <= ar_len[3:0];
      end
    end

    if (hold_pop) begin
      hold_address[0] <= hold_address[1];
      hold_length[0] <= hold_length[1];
    end
    if (hold_push) begin
      if (hold_count - {1'b0, hold_pop} == 2'd0) begin
        hold_address[0] <= ar_addr[39:5];
        hold_length[0] <= ar_len[3:0];
      end else begin
        hold_address[1] <= ar_addr[39:5];
        hold_length[1] <= ar_len[3:0];
      end
    end
  end

  assign m_axi_arvalid = port_valid & ~rst;
  assign m_axi_araddr = {port_address, 5'd0};
  assign m_axi_arlen = {4'd0, port_length};

  // Burst lengths in flight, for the RLAST check
  logic [3:0]              length_queue [OUTSTANDING];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   outstanding;
  logic [COUNT_BITS-1:0]   outstanding_next;
  logic [3:0]              beat_count;
  logic                    capture;
  logic                    expect_last;
  logic                    burst_end;

  assign capture = m_axi_rvalid & m_axi_rready;
  assign expect_last = beat_count == length_queue[queue_read];
  assign burst_end = capture & expect_last;
  assign outstanding_next = outstanding + COUNT_BITS'(request_accept) - COUNT_BITS'(burst_end);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      outstanding <= '0;
      beat_count <= 4'd0;
    end else begin
      if (request_accept) begin
        queue_write <= queue_write + 1'b1;
      end
      if (burst_end) begin
        queue_read <= queue_read + 1'b1;
      end
      outstanding <= outstanding_next;
      if (capture) begin
        beat_count <= expect_last ? 4'd0 : beat_count + 4'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (request_accept) begin
      length_queue[queue_write] <= ar_len[3:0];
    end
  end

  // Flag an error response or an RLAST that disagrees with ARLEN
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else begin
      read_error <= capture & (m_axi_rresp[1] | (m_axi_rlast != expect_last));
    end
  end

  // R input register
  logic         input_valid;
  logic [255:0] input_data;
  logic         input_move;
  logic         input_free;
  logic         skid_in_ready;

  assign input_move = input_valid & skid_in_ready;
  assign input_free = ~input_valid | skid_in_ready;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= capture | (input_valid & ~skid_in_ready);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (input_free) begin
      input_data <= m_axi_rdata;
    end
  end

  // R skid buffer towards fetch
  logic skid_out_valid;
  logic skid_out_ready;
  logic skid_pop;

  skid_buffer #(
    .WIDTH (256)
  ) u_r_skid (
    .clk       (unit_clk),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_ready  (skid_in_ready),
    .in_data   (input_data),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (beat_data)
  );

  // Drop every beat after an abort until the port is quiet
  assign beat_valid = skid_out_valid & ~discard;
  assign skid_out_ready = beat_ready | discard;
  assign skid_pop = skid_out_valid & skid_out_ready;

  // Beats held inside the unit, input register and skid entries
  logic [1:0] held;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       rready;
  logic       input_valid_next;

  assign input_valid_next = capture | (input_valid & ~skid_in_ready);
  assign skid_count_next = skid_count + {1'b0, input_move} - {1'b0, skid_pop};
  assign held = skid_count_next + {1'b0, input_valid_next};

  // Keep RREADY a register by leaving room for one more beat than can be drained
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      rready <= 1'b1;
      ar_ready <= 1'b1;
      read_idle <= 1'b1;
      discard <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      rready <= held != 2'd3;
      ar_ready <= (hold_count_next != 2'd2) & (outstanding_next != COUNT_BITS'(OUTSTANDING));
      read_idle <= (outstanding_next == '0) & (held == 2'd0);
      discard <= job_abort | (discard & ~read_idle);
    end
  end

  assign m_axi_rready = rready & ~rst;

endmodule
