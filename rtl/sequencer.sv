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

  // Unit clock
  logic unit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | launch_valid | core_busy | ~launch_ready),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Descriptor checks
  logic        wide;
  logic [17:0] row_bytes;
  logic        size_bad;
  logic        align_bad;
  logic        format_bad;
  logic        single_texel;
  logic [3:0]  check_error;

  assign wide = job.format == FORMAT_RGBA16F;
  assign row_bytes = wide ? {job.width, 3'd0} : {1'b0, job.width, 2'd0};
  assign size_bad = (job.width == 15'd0) | (job.width > 15'd16384) | (job.height == 15'd0) | (job.height > 15'd16384);
  assign format_bad = job.format > FORMAT_RGBA16F;
  assign align_bad = (job.src_base[4:0] != 5'd0) | (job.src_pitch[4:0] != 5'd0) | (job.dst_base[4:0] != 5'd0)
                   | (~format_bad & ({2'd0, row_bytes} > job.src_pitch));
  assign single_texel = (job.width == 15'd1) & (job.height == 15'd1);

  always_comb begin
    if (size_bad) begin
      check_error = ERROR_SIZE;
    end else if (align_bad) begin
      check_error = ERROR_ALIGN;
    end else if (format_bad) begin
      check_error = ERROR_FORMAT;
    end else begin
      check_error = ERROR_NONE;
    end
  end

  // Job control
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_CHECK,
    JOB_RUN,
    JOB_DRAIN,
    JOB_FINISH
  } job_state_t;

  job_state_t job_state;
  logic [3:0] error_code;
  logic       failed;
  logic       written;
  logic [1:0] drain_wait;
  logic [3:0] fault;
  logic       launch;
  logic       finish;

  assign launch = launch_valid & launch_ready;
  assign finish = finish_valid & finish_ready;

  // Pick the lowest code of the faults seen in this cycle
  always_comb begin
    if (read_error) begin
      fault = ERROR_READ;
    end else if (write_error) begin
      fault = ERROR_WRITE;
    end else begin
      fault = ERROR_NONE;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (launch) begin
      job <= launch_descriptor;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      launch_ready <= 1'b1;
      core_busy <= 1'b0;
      finish_valid <= 1'b0;
      finish_error <= ERROR_NONE;
      job_start <= 1'b0;
      job_abort <= 1'b0;
      failed <= 1'b0;
      error_code <= ERROR_NONE;
      drain_wait <= 2'd0;
    end else begin
      job_start <= 1'b0;
      job_abort <= 1'b0;

      if (fault != ERROR_NONE && (job_state == JOB_RUN || job_state == JOB_DRAIN)) begin
        failed <= 1'b1;
        if (!failed || fault < error_code) begin
          error_code <= fault;
        end
      end

      case (job_state)
        JOB_IDLE: begin
          launch_ready <= 1'b1;
          if (launch) begin
            launch_ready <= 1'b0;
            core_busy <= 1'b1;
            job_state <= JOB_CHECK;
          end
        end

        JOB_CHECK: begin
          failed <= 1'b0;
          error_code <= ERROR_NONE;
          if (check_error != ERROR_NONE || single_texel) begin
            finish_valid <= 1'b1;
            finish_error <= check_error;
            job_state <= JOB_FINISH;
          end else begin
            job_start <= 1'b1;
            job_state <= JOB_RUN;
          end
        end

        JOB_RUN: begin
          if (failed || fault != ERROR_NONE) begin
            job_abort <= 1'b1;
            drain_wait <= 2'd3;
            job_state <= JOB_DRAIN;
          end else if (written & read_idle & write_idle & pipeline_idle) begin
            finish_valid <= 1'b1;
            finish_error <= ERROR_NONE;
            job_state <= JOB_FINISH;
          end
        end

        // Give every unit time to see the abort before its idle is trusted
        JOB_DRAIN: begin
          if (drain_wait != 2'd0) begin
            drain_wait <= drain_wait - 2'd1;
          end else if (read_idle & write_idle & pipeline_idle) begin
            finish_valid <= 1'b1;
            finish_error <= (fault != ERROR_NONE && fault < error_code) ? fault : error_code;
            job_state <= JOB_FINISH;
          end
        end

        JOB_FINISH: begin
          if (finish) begin
            finish_valid <= 1'b0;
            core_busy <= 1'b0;
            launch_ready <= 1'b1;
            job_state <= JOB_IDLE;
          end
        end

        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  logic issuing;

  assign issuing = (job_state == JOB_RUN) & ~failed & (fault == ERROR_NONE);

  // Row scoreboard, following the oldest level with writes outstanding
  logic [3:0]  follow_level;
  logic [6:0]  follow_strip;
  logic [13:0] follow_rows;
  logic [14:0] follow_width;
  logic [14:0] follow_height;
  logic        follow_row_end;

  assign follow_row_end = {1'b0, follow_rows} == follow_height - 15'd1;

  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      follow_level <= 4'd1;
      follow_strip <= 7'd0;
      follow_rows <= 14'd0;
      follow_width <= (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};
      follow_height <= (job.height[14:1] == 14'd0) ? 15'd1 : {1'b0, job.height[14:1]};
    end else if (level_done) begin
      follow_level <= follow_level + 4'd1;
      follow_strip <= 7'd0;
      follow_rows <= 14'd0;
      follow_width <= (follow_width[14:1] == 14'd0) ? 15'd1 : {1'b0, follow_width[14:1]};
      follow_height <= (follow_height[14:1] == 14'd0) ? 15'd1 : {1'b0, follow_height[14:1]};
    end else if (row_done) begin
      if (follow_row_end) begin
        follow_strip <= follow_strip + 7'd1;
        follow_rows <= 14'd0;
      end else begin
        follow_rows <= follow_rows + 14'd1;
      end
    end
  end

  // Note the response of the 1x1 level, which ends the chain
  always_ff @(posedge unit_clk) begin
    if (rst | launch) begin
      written <= 1'b0;
    end else if (level_done & (follow_width == 15'd1) & (follow_height == 15'd1)) begin
      written <= 1'b1;
    end
  end

  // Tail rows written, counted over every tail level of the job
  logic [6:0] tail_rows;

  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      tail_rows <= 7'd0;
    end else if (tail_row_done) begin
      tail_rows <= tail_rows + 7'd1;
    end
  end

  // Read levels
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_PREPARE,
    READ_SETUP,
    READ_AXI,
    READ_SWITCH,
    READ_TAIL,
    READ_NEXT
  } read_state_t;

  read_state_t read_state;
  logic [3:0]  level;
  logic [14:0] level_width;
  logic [14:0] level_height;
  logic [34:0] level_base;
  logic [14:0] level_pitch;
  logic [6:0]  level_strips;
  logic [7:0]  level_full_beats;
  logic [7:0]  level_last_beats;
  logic [6:0]  level_write_strips;
  logic        level_tail;
  logic        level_final;
  logic [7:0]  stride;

  logic [14:0] setup_pitch;
  logic [13:0] setup_half;
  logic [6:0]  setup_strips;
  logic [9:0]  setup_last_texels;
  logic [7:0]  setup_last_beats;
  logic [7:0]  setup_full_beats;
  logic [6:0]  setup_write_strips;
  logic        setup_tail;

  assign stride = wide ? 8'd128 : 8'd64;
  assign setup_half = level_width[14:1];
  assign setup_pitch = (level == 4'd0) ? job.src_pitch[19:5] : (wide ? (level_width + 15'd3) >> 2 : (level_width + 15'd7) >> 3);

  // Register the pitch a clock ahead of setup, so that its add and the row address add take a clock each
  logic [14:0] prepared_pitch;

  always_ff @(posedge unit_clk) begin
    if (read_state == READ_PREPARE)
      prepared_pitch <= setup_pitch;
  end
  assign setup_strips = (setup_half == 14'd0) ? 7'd1 : 7'((setup_half + 14'd255) >> 8);
  assign setup_write_strips = 7'((level_width + 15'd255) >> 8);
  assign setup_full_beats = {wide, ~wide, 5'd0, level_width[0]};
  assign setup_tail = (level != 4'd0) & (level_width <= 15'd32) & (level_height <= 15'd32);

  // The last strip holds what is left after the full strips, from 2 to 513 texels
  assign setup_last_texels = (level_width == 15'd1) ? 10'd1 : {1'b0, level_width[8:0] - 9'd2} + 10'd2;
  assign setup_last_beats = wide ? 8'((setup_last_texels + 10'd3) >> 2) : 8'((setup_last_texels + 10'd7) >> 3);

  // Next level base by shift and add, once a pass
  logic [26:0] product;
  logic [26:0] multiplicand;
  logic [14:0] multiplier;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      multiplier <= 15'd0;
    end else if (read_state == READ_SETUP) begin
      multiplier <= (level == 4'd0) ? 15'd0 : level_height;
    end else begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_state == READ_SETUP) begin
      product <= '0;
      multiplicand <= {12'd0, prepared_pitch};
    end else if (multiplier != 15'd0) begin
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  // AXI read bursts of the current pass
  logic [6:0]  strip;
  logic [13:0] row;
  logic [34:0] cursor;
  logic [7:0]  beats_left;
  logic [34:0] row_next;
  logic [34:0] strip_next;
  logic [34:0] strip_second;
  logic [13:0] level_last_row;
  logic [6:0]  level_last_strip;
  logic [6:0]  covered;
  logic        last_row;
  logic        last_strip;
  logic [4:0]  page_left;
  logic [4:0]  burst_beats;
  logic        burst_row_end;
  logic [7:0]  page_sum;
  logic [27:0] page_next;
  logic [34:0] burst_next;
  logic        pass_end;
  logic [6:0]  next_covered;

  assign last_row = row == level_last_row;
  assign last_strip = strip == level_last_strip;

  // Keep the second row of the next strip ready, so that a strip change needs no adder.
  // It trails strip_next by a cycle, and a strip always lasts several bursts.
  always_ff @(posedge unit_clk) begin
    strip_second <= strip_next + 35'(level_pitch);
  end
  assign page_left = 5'd16 - {1'b0, cursor[3:0]};

  // Step within a 4 KiB page, carrying into the page number only at its end
  assign page_sum = {1'b0, cursor[6:0]} + 8'(burst_beats);
  assign page_next = cursor[34:7] + 28'd1;
  assign burst_next = {page_sum[7] ? page_next : cursor[34:7], page_sum[6:0]};
  assign burst_row_end = beats_left == 8'(burst_beats);
  assign pass_end = burst_row_end & last_row & last_strip;

  // Only the last 16 beats of a page can cut a burst short
  always_comb begin
    burst_beats = 5'd16;
    if (beats_left < 8'd16) begin
      burst_beats = 5'(beats_left);
    end
    if (cursor[6:4] == 3'b111 && page_left < burst_beats) begin
      burst_beats = page_left;
    end
  end

  // Last write strip that the next read strip covers
  always_comb begin
    next_covered = covered + 7'd2;
    if (next_covered > level_write_strips - 7'd1) begin
      next_covered = level_write_strips - 7'd1;
    end
  end

  // Candidate burst in front of the scoreboard compare
  logic        candidate_valid;
  logic [34:0] candidate_address;
  logic [3:0]  candidate_length;
  logic [3:0]  candidate_level;
  logic [6:0]  candidate_covered;
  logic [13:0] candidate_row;
  logic        candidate_free;
  logic        candidate_load;
  logic        row_written;

  assign row_written = (candidate_covered < follow_strip) | ((candidate_covered == follow_strip) & (candidate_row < follow_rows));
  assign ar_valid = candidate_valid & issuing & ((candidate_level < follow_level) | ((candidate_level == follow_level) & row_written));
  assign ar_addr = {candidate_address, 5'd0};
  assign ar_len = {4'd0, candidate_length};
  assign candidate_free = ~candidate_valid | (ar_valid & ar_ready);
  assign candidate_load = (read_state == READ_AXI) & candidate_free;

  always_ff @(posedge unit_clk) begin
    if (rst | job_start | ~issuing) begin
      candidate_valid <= 1'b0;
    end else if (candidate_free) begin
      candidate_valid <= candidate_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (candidate_load) begin
      candidate_address <= cursor;
      candidate_length <= 4'(burst_beats - 5'd1);
      candidate_level <= level;
      candidate_covered <= covered;
      candidate_row <= row;
    end
  end

  // Tail reads of the current pass, one word at a time
  logic       word_valid;
  logic [7:0] word_address;
  logic [6:0] word_row;
  logic [7:0] next_address;
  logic [6:0] next_row;
  logic [3:0] next_column;
  logic [6:0] tail_row_base;
  logic       word_free;
  logic       word_load;
  logic       column_end;
  logic       word_last;
  logic       read_switch;
  logic       candidate_seen;

  assign tail_read_valid = word_valid & issuing & (word_row < tail_rows);
  assign tail_read_address = word_address;
  assign word_free = ~word_valid | (tail_read_valid & tail_read_ready);
  assign word_load = (read_state == READ_TAIL) & word_free;
  assign column_end = {11'd0, next_column} == level_pitch - 15'd1;
  assign word_last = column_end & ({8'd0, next_row - tail_row_base} == level_height - 15'd1);

  always_ff @(posedge unit_clk) begin
    if (rst | job_start | ~issuing) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= word_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word_load) begin
      word_address <= next_address;
      word_row <= next_row;
    end
  end

  // Switch to the tail once the last AXI beat has been taken, a cycle after the last AR at the earliest
  assign read_switch = source_tail | (~candidate_valid & ~candidate_seen & read_idle);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      candidate_seen <= 1'b0;
    end else begin
      candidate_seen <= candidate_valid;
    end
  end

  // Step the pass, strip, row and burst positions
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      source_tail <= 1'b0;
    end else if (job_start) begin
      read_state <= READ_PREPARE;
      source_tail <= 1'b0;
    end else if (!issuing) begin
      read_state <= READ_IDLE;
      if (finish) begin
        source_tail <= 1'b0;
      end
    end else begin
      case (read_state)
        READ_PREPARE: begin
          read_state <= READ_SETUP;
        end

        READ_SETUP: begin
          if (!setup_tail) begin
            read_state <= READ_AXI;
          end else if (!source_tail) begin
            read_state <= READ_SWITCH;
          end else begin
            read_state <= READ_TAIL;
          end
        end

        READ_AXI: begin
          if (candidate_free & pass_end) begin
            read_state <= level_final ? READ_IDLE : READ_NEXT;
          end
        end

        READ_SWITCH: begin
          if (read_switch) begin
            source_tail <= 1'b1;
            read_state <= READ_TAIL;
          end
        end

        READ_TAIL: begin
          if (word_free & word_last) begin
            read_state <= level_final ? READ_IDLE : READ_NEXT;
          end
        end

        READ_NEXT: begin
          if (multiplier == 15'd0) begin
            read_state <= READ_PREPARE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      level <= 4'd0;
      level_width <= job.width;
      level_height <= job.height;
      level_base <= job.src_base[39:5];
      tail_row_base <= 7'd0;
      level_tail <= 1'b0;
    end else if (read_state == READ_NEXT && multiplier == 15'd0) begin
      level <= level + 4'd1;
      level_width <= (level_width[14:1] == 14'd0) ? 15'd1 : {1'b0, level_width[14:1]};
      level_height <= (level_height[14:1] == 14'd0) ? 15'd1 : {1'b0, level_height[14:1]};
      level_base <= (level == 4'd0) ? job.dst_base[39:5] : level_base + 35'(product);
      if (level_tail) begin
        tail_row_base <= tail_row_base + 7'(level_height);
      end
    end

    if (read_state == READ_SETUP) begin
      level_pitch <= prepared_pitch;
      level_strips <= setup_strips;
      level_full_beats <= setup_full_beats;
      level_last_beats <= setup_last_beats;
      level_write_strips <= setup_write_strips;
      level_tail <= setup_tail;
      level_final <= (level_width <= 15'd3) & (level_height <= 15'd3);
      strip <= 7'd0;
      row <= 14'd0;
      cursor <= level_base;
      beats_left <= (setup_strips == 7'd1) ? setup_last_beats : setup_full_beats;
      row_next <= level_base + 35'(prepared_pitch);
      strip_next <= level_base + 35'(stride);
      level_last_row <= 14'(level_height - 15'd1);
      level_last_strip <= setup_strips - 7'd1;
      covered <= (7'd1 + 7'(level_width[0]) > setup_write_strips - 7'd1) ? setup_write_strips - 7'd1 : 7'd1 + 7'(level_width[0]);
      next_address <= 8'd0;
      next_row <= tail_row_base;
      next_column <= 4'd0;
    end else if (candidate_load) begin
      if (!burst_row_end) begin
        cursor <= burst_next;
        beats_left <= beats_left - 8'(burst_beats);
      end else if (!last_row) begin
        row <= row + 14'd1;
        cursor <= row_next;
        row_next <= row_next + 35'(level_pitch);
        beats_left <= last_strip ? level_last_beats : level_full_beats;
      end else if (!last_strip) begin
        strip <= strip + 7'd1;
        row <= 14'd0;
        cursor <= strip_next;
        row_next <= strip_second;
        strip_next <= strip_next + 35'(stride);
        beats_left <= (strip + 7'd2 == level_strips) ? level_last_beats : level_full_beats;
        covered <= next_covered;
      end
    end else if (word_load) begin
      next_address <= next_address + 8'd1;
      if (column_end) begin
        next_column <= 4'd0;
        next_row <= next_row + 7'd1;
      end else begin
        next_column <= next_column + 4'd1;
      end
    end
  end

endmodule
