// Tail buffer
module tail_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_abort,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [7:0]   read_address,
  output logic         data_valid,
  input  logic         data_ready,
  output logic [255:0] data
);

  // Unit clock
  logic unit_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | write_valid | read_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Read requests waiting for the port
  logic       request_accept;
  logic [1:0] request_count;
  logic [1:0] request_count_next;
  logic [7:0] request_address [2];
  logic       issue;
  logic       in_flight;
  logic       flush;

  logic       output_pop;
  logic [1:0] output_count;
  logic [1:0] output_count_next;

  assign request_accept = read_valid & read_ready;

  // Read only when the word can be held, counting the word still in the macro
  assign issue = (request_count != 2'd0) & ~write_valid & ~flush
               & ({1'b0, output_count} + {1'b0, in_flight} - {1'b0, output_pop} <= 3'd1);
  assign request_count_next = flush ? 2'd0 : request_count + {1'b0, request_accept} - {1'b0, issue};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_count <= 2'd0;
      read_ready <= 1'b0;
    end else begin
      request_count <= request_count_next;
      read_ready <= request_count_next != 2'd2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      request_address[0] <= request_address[1];
    end
    if (request_accept) begin
      if (request_count - {1'b0, issue} == 2'd0) begin
        request_address[0] <= read_address;
      end else begin
        request_address[1] <= read_address;
      end
    end
  end

  // Macros, the write wins the port
  logic [7:0]   port_address;
  logic [255:0] read_word;
  logic         port_enable;

  assign port_enable = write_valid | issue;
  assign port_address = write_valid ? write_address : request_address[0];

  sram_256x64 u_word0 (
    .clk        (unit_clk),
    .enable     (port_enable),
    .write      (write_valid),
    .address    (port_address),
    .write_data (write_data[63:0]),
    .read_data  (read_word[63:0])
  );

  sram_256x64 u_word1 (
    .clk        (unit_clk),
    .enable     (port_enable),
    .write      (write_valid),
    .address    (port_address),
    .write_data (write_data[127:64]),
    .read_data  (read_word[127:64])
  );

  sram_256x64 u_word2 (
    .clk        (unit_clk),
    .enable     (port_enable),
    .write      (write_valid),
    .address    (port_address),
    .write_data (write_data[191:128]),
    .read_data  (read_word[191:128])
  );

  sram_256x64 u_word3 (
    .clk        (unit_clk),
    .enable     (port_enable),
    .write      (write_valid),
    .address    (port_address),
    .write_data (write_data[255:192]),
    .read_data  (read_word[255:192])
  );

  // Register the macro output in the cycle after the read
  logic output_valid;
  logic output_ready;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
    end
  end

  skid_buffer #(
    .WIDTH (256)
  ) u_data_skid (
    .clk       (unit_clk),
    .rst       (rst),
    .in_valid  (in_flight & ~flush),
    .in_ready  (),
    .in_data   (read_word),
    .out_valid (output_valid),
    .out_ready (output_ready),
    .out_data  (data)
  );

  assign data_valid = output_valid & ~flush;
  assign output_ready = data_ready | flush;
  assign output_pop = output_valid & output_ready;
  assign output_count_next = output_count + {1'b0, in_flight & ~flush} - {1'b0, output_pop};

  // Drop queued reads and words after an abort
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      output_count <= 2'd0;
      flush <= 1'b0;
    end else begin
      output_count <= output_count_next;
      flush <= job_abort | (flush & (output_count_next != 2'd0));
    end
  end

  assign busy = ~read_ready | (request_count != 2'd0) | in_flight | (output_count != 2'd0) | flush;

endmodule
