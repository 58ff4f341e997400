// Line buffers
module line_buffer
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         job_start,
  input  logic                         job_abort,
  input  descriptor_t                  job,
  input  logic                         half_valid,
  output logic                         half_ready,
  input  logic [LANES-1:0][63:0]       half_data,
  input  logic [LANES-1:0]             half_mask,
  input  logic                         half_last,
  output logic                         rows_valid,
  input  logic                         rows_ready,
  output logic [2:0][LANES-1:0][63:0]  rows_data,
  output logic [LANES-1:0]             rows_mask,
  output logic                         rows_last,
  output logic                         idle
);

  localparam int SLOTS = 4;
  localparam int DEPTH = 3;

  // Gate the unit clock
  logic gated_clk;
  logic busy;
  logic flush;

  assign flush = rst | job_abort;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | job_start | job_abort | half_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input skid buffer
  logic                   word_valid;
  logic                   word_ready;
  logic [LANES-1:0][63:0] word_data;
  logic [LANES-1:0]       word_mask;
  logic                   word_last;

  skid_buffer #(
    .WIDTH (LANES * 64 + LANES + 1)
  ) u_skid_buffer (
    .clk       (gated_clk),
    .rst       (flush),
    .in_valid  (half_valid),
    .in_ready  (half_ready),
    .in_data   ({half_data, half_mask, half_last}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_data, word_mask, word_last})
  );

  // Slot ring
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_freed;
  logic [1:0]       write_slot;
  logic [7:0]       write_position;
  logic [1:0]       read_slot;
  logic [7:0]       read_position;

  always_ff @(posedge gated_clk) begin
    if (flush | job_start)
      slot_full <= '0;
    else
      slot_full <= (slot_full | slot_filled) & ~slot_freed;
  end

  // Write each half-width row into the next free slot
  logic write;

  assign write = word_valid & ~slot_full[write_slot];
  assign word_ready = write;

  always_comb begin
    slot_filled = '0;
    slot_filled[write_slot] = write & word_last;
  end

  always_ff @(posedge gated_clk) begin
    if (flush | job_start) begin
      write_slot <= 2'd0;
      write_position <= 8'd0;
    end else if (write) begin
      if (word_last) begin
        write_slot <= write_slot + 2'd1;
        write_position <= 8'd0;
      end else begin
        write_position <= write_position + 8'(LANES);
      end
    end
  end

  // Level position of the reads
  logic        active;
  logic [14:0] width;
  logic [14:0] height;
  logic [14:0] strip_left;
  logic [13:0] row;

  logic [14:0] next_width;
  logic [14:0] next_height;
  logic [14:0] start_outputs;
  logic        last_row;
  logic        last_strip;

  assign next_width = (width[14:1] == 14'd0) ? 15'd1 : {1'b0, width[14:1]};
  assign next_height = (height[14:1] == 14'd0) ? 15'd1 : {1'b0, height[14:1]};
  assign start_outputs = (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};
  assign last_row = ({1'b0, row} == next_height - 15'd1);
  assign last_strip = (strip_left <= 15'd256);

  // Rows that an output row needs
  logic single;
  logic three;
  logic rows_present;

  assign single = (height == 15'd1);
  assign three = height[0] & ~single;
  assign rows_present = slot_full[read_slot] & (single | slot_full[read_slot + 2'd1]) & (~three | slot_full[read_slot + 2'd2]);

  // Issue a read only against a free queue entry, counting this clock's pop.
  // Three entries cover the three clocks from issue to queue, so reads can
  // run at one a clock.
  logic       pop;
  logic [1:0] outstanding;
  logic       issue;
  logic [8:0] strip_outputs;
  logic [8:0] row_left;
  logic       word_end;
  logic [LANES-1:0] read_mask;

  assign pop = rows_valid & rows_ready;
  assign issue = active & rows_present & ((outstanding != 2'(DEPTH)) | pop);
  assign strip_outputs = last_strip ? strip_left[8:0] : 9'd256;
  assign row_left = strip_outputs - {1'b0, read_position};
  assign word_end = (row_left <= 9'(LANES));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_mask
    assign read_mask[lane] = (row_left > 9'(lane));
  end

  always_ff @(posedge gated_clk) begin
    if (flush | job_start)
      outstanding <= 2'd0;
    else
      outstanding <= outstanding + 2'(issue) - 2'(pop);
  end

  // Free the rows that no later output needs
  logic [1:0] release_count;

  always_comb begin
    if (single)
      release_count = 2'd1;
    else if (three & last_row)
      release_count = 2'd3;
    else
      release_count = 2'd2;
  end

  always_comb begin
    slot_freed = '0;
    if (issue & word_end) begin
      for (int index = 0; index < 3; index++) begin
        if (2'(index) < release_count)
          slot_freed[read_slot + 2'(index)] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flush | job_start) begin
      read_slot <= 2'd0;
      read_position <= 8'd0;
    end else if (issue) begin
      if (word_end) begin
        read_slot <= read_slot + release_count;
        read_position <= 8'd0;
      end else begin
        read_position <= read_position + 8'(LANES);
      end
    end
  end

  // Count output rows, strips and passes
  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      width <= job.width;
      height <= job.height;
      strip_left <= start_outputs;
    end else if (issue & word_end & last_row) begin
      if (last_strip) begin
        width <= next_width;
        height <= next_height;
        strip_left <= (next_width[14:1] == 14'd0) ? 15'd1 : {1'b0, next_width[14:1]};
      end else begin
        strip_left <= strip_left - 15'd256;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      active <= 1'b0;
      row <= 14'd0;
    end else if (job_start) begin
      active <= (job.width != 15'd1) | (job.height != 15'd1);
      row <= 14'd0;
    end else if (issue & word_end) begin
      if (last_row) begin
        row <= 14'd0;
        if (last_strip)
          active <= (next_width != 15'd1) | (next_height != 15'd1);
      end else begin
        row <= row + 14'd1;
      end
    end
  end

  // Drive the macros
  logic [SLOTS-1:0][1:0]       macro_enable;
  logic [SLOTS-1:0][1:0]       macro_write;
  logic [SLOTS-1:0][6:0]       macro_address;
  logic [1:0][63:0]            macro_data;
  logic [SLOTS-1:0][1:0][63:0] read_data;
  logic [1:0]                  read_span;

  assign read_span = single ? 2'd1 : three ? 2'd3 : 2'd2;

  for (genvar bank = 0; bank < 2; bank++) begin : g_data
    assign macro_data[bank] = word_data[bank % LANES];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_write;
    logic slot_read;

    assign slot_write = write & (write_slot == 2'(slot));
    assign slot_read = issue & ((2'(slot) - read_slot) < read_span);
    // Select the write address only on a real write, because the write slot
    // can already point at a full slot that is being read
    assign macro_address[slot] = slot_write ? write_position[7:1] : read_position[7:1];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic bank_write;
      logic bank_read;

      if (LANES == 2) begin : g_both
        assign bank_write = slot_write;
        assign bank_read = slot_read;
      end else begin : g_alternate
        assign bank_write = slot_write & (write_position[0] == 1'(bank));
        assign bank_read = slot_read & (read_position[0] == 1'(bank));
      end

      assign macro_enable[slot][bank] = bank_write | bank_read;
      assign macro_write[slot][bank] = bank_write;
    end
  end

  sram_128x64 u_slot0_even (
    .clk        (gated_clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0]),
    .read_data  (read_data[0][0])
  );

  sram_128x64 u_slot0_odd (
    .clk        (gated_clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0]),
    .write_data (macro_data[1]),
    .read_data  (read_data[0][1])
  );

  sram_128x64 u_slot1_even (
    .clk        (gated_clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1]),
    .write_data (macro_data[0]),
    .read_data  (read_data[1][0])
  );

  sram_128x64 u_slot1_odd (
    .clk        (gated_clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1]),
    .read_data  (read_data[1][1])
  );

  sram_128x64 u_slot2_even (
    .clk        (gated_clk),
    .enable     (macro_enable[2][0]),
    .write      (macro_write[2][0]),
    .address    (macro_address[2]),
    .write_data (macro_data[0]),
    .read_data  (read_data[2][0])
  );

  sram_128x64 u_slot2_odd (
    .clk        (gated_clk),
    .enable     (macro_enable[2][1]),
    .write      (macro_write[2][1]),
    .address    (macro_address[2]),
    .write_data (macro_data[1]),
    .read_data  (read_data[2][1])
  );

  sram_128x64 u_slot3_even (
    .clk        (gated_clk),
    .enable     (macro_enable[3][0]),
    .write      (macro_write[3][0]),
    .address    (macro_address[3]),
    .write_data (macro_data[0]),
    .read_data  (read_data[3][0])
  );

  sram_128x64 u_slot3_odd (
    .clk        (gated_clk),
    .enable     (macro_enable[3][1]),
    .write      (macro_write[3][1]),
    .address    (macro_address[3]),
    .write_data (macro_data[1]),
    .read_data  (read_data[3][1])
  );

  // Track each read to its capture
  logic                  valid_q1;
  logic [2:0][1:0]       taps_q1;
  logic                  bank_q1;
  logic [LANES-1:0]      mask_q1;
  logic                  last_q1;
  logic                  valid_q2;
  logic [2:0][1:0]       taps_q2;
  logic                  bank_q2;
  logic [LANES-1:0]      mask_q2;
  logic                  last_q2;

  always_ff @(posedge gated_clk) begin
    if (flush) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
    end else begin
      valid_q1 <= issue;
      valid_q2 <= valid_q1;
    end
  end

  always_ff @(posedge gated_clk) begin
    taps_q1 <= {read_slot + 2'd2, read_slot + 2'd1, read_slot};
    bank_q1 <= read_position[0];
    mask_q1 <= read_mask;
    last_q1 <= word_end;
    taps_q2 <= taps_q1;
    bank_q2 <= bank_q1;
    mask_q2 <= mask_q1;
    last_q2 <= last_q1;
  end

  // Capture the read data with no logic in front
  logic [SLOTS-1:0][1:0][63:0] captured;

  always_ff @(posedge gated_clk) begin
    captured <= read_data;
  end

  // Order the captured rows by tap
  logic [2:0][LANES-1:0][63:0] ordered;

  for (genvar tap = 0; tap < 3; tap++) begin : g_tap
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (LANES == 2) begin : g_fixed
        assign ordered[tap][lane] = captured[taps_q2[tap]][lane];
      end else begin : g_banked
        assign ordered[tap][lane] = captured[taps_q2[tap]][bank_q2];
      end
    end
  end

  // Queue the rows for the vertical filter. The entries load from the
  // capture stage alone and the output is picked by a read pointer, so that
  // rows_ready steers only the pointers and not the wide entries.
  logic [DEPTH-1:0][2:0][LANES-1:0][63:0] queue_data;
  logic [DEPTH-1:0][LANES-1:0]            queue_mask;
  logic [DEPTH-1:0]                       queue_last;
  logic [1:0]                             queue_write;
  logic [1:0]                             queue_read;
  logic [1:0]                             queue_count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    always_ff @(posedge gated_clk) begin
      if (valid_q2 && queue_write == 2'(index)) begin
        queue_data[index] <= ordered;
        queue_mask[index] <= mask_q2;
        queue_last[index] <= last_q2;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flush | job_start) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (valid_q2)
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      if (pop)
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      queue_count <= queue_count + 2'(valid_q2) - 2'(pop);
    end
  end

  assign rows_valid = (queue_count != 2'd0);
  assign rows_data = queue_data[queue_read];
  assign rows_mask = queue_mask[queue_read];
  assign rows_last = queue_last[queue_read];

  assign busy = word_valid | (|slot_full) | (write_position != 8'd0) | valid_q1 | valid_q2 | (queue_count != 2'd0);
  assign idle = ~active & ~busy;

endmodule
