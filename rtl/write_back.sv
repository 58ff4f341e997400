// Write-back and AXI write channels
module write_back
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  job_start,
  input  logic                  job_abort,
  input  descriptor_t           job,
  input  logic                  texel_valid,
  output logic                  texel_ready,
  input  logic [LANES-1:0][63:0] texel_data,
  input  logic [LANES-1:0]      texel_mask,
  input  logic                  texel_last,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [1:0]            m_axi_bresp,
  output logic                  tail_write_valid,
  output logic [7:0]            tail_write_address,
  output logic [255:0]          tail_write_data,
  output logic                  row_done,
  output logic                  level_done,
  output logic                  tail_row_done,
  output logic                  write_error,
  output logic                  write_idle
);

  localparam int TAGS = 16;
  localparam int TAG_BITS = $clog2(TAGS);
  localparam int NARROW_GROUPS = 8 / LANES;
  localparam int WIDE_GROUPS = 4 / LANES;
  localparam int GROUP_BITS = (NARROW_GROUPS > 1) ? $clog2(NARROW_GROUPS) : 1;

  // Unit clock
  logic unit_clk;
  logic unit_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Input skid buffer
  logic                   held_valid;
  logic                   held_ready;
  logic [LANES-1:0][63:0] held_data;
  logic [LANES-1:0]       held_mask;
  logic                   held_last;

  skid_buffer #(
    .WIDTH (LANES * 64 + LANES + 1)
  ) u_skid_buffer (
    .clk       (unit_clk),
    .rst       (rst),
    .in_valid  (texel_valid),
    .in_ready  (texel_ready),
    .in_data   ({texel_data, texel_mask, texel_last}),
    .out_valid (held_valid),
    .out_ready (held_ready),
    .out_data  ({held_data, held_mask, held_last})
  );

  // Job and abort state
  logic wide;
  logic aborted;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      aborted <= 1'b0;
    end else if (job_start) begin
      aborted <= 1'b0;
    end else if (job_abort) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      wide <= job.format == FORMAT_RGBA16F;
    end
  end

  // Level geometry
  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_PREPARE,
    PLAN_SETUP,
    PLAN_RUN,
    PLAN_NEXT
  } plan_state_t;

  plan_state_t plan_state;
  logic [14:0] level_width;
  logic [14:0] level_height;
  logic [34:0] level_base;
  logic [12:0] level_pitch;
  logic [5:0]  level_strips;
  logic [6:0]  level_last_beats;
  logic        level_tail;
  logic        level_final;
  logic [6:0]  full_beats;

  logic [12:0] setup_pitch;
  logic [5:0]  setup_strips;
  logic [8:0]  setup_last_texels;
  logic [6:0]  setup_last_beats;

  assign full_beats = wide ? 7'd64 : 7'd32;
  assign setup_pitch = wide ? 13'((level_width + 15'd3) >> 2) : 13'((level_width + 15'd7) >> 3);

  // Register the pitch a clock ahead of setup, so that its add and the row address add take a clock each
  logic [12:0] prepared_pitch;

  always_ff @(posedge unit_clk) begin
    if (plan_state == PLAN_PREPARE)
      prepared_pitch <= setup_pitch;
  end
  assign setup_strips = 6'((level_width + 15'd255) >> 8);
  assign setup_last_texels = (level_width[7:0] == 8'd0) ? 9'd256 : {1'b0, level_width[7:0]};
  assign setup_last_beats = wide ? 7'((setup_last_texels + 9'd3) >> 2) : 7'((setup_last_texels + 9'd7) >> 3);

  // Next level base by shift and add, once a level
  logic [25:0] product;
  logic [25:0] multiplicand;
  logic [14:0] multiplier;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      multiplier <= 15'd0;
    end else if (plan_state == PLAN_SETUP) begin
      multiplier <= level_height;
    end else begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (plan_state == PLAN_SETUP) begin
      product <= '0;
      multiplicand <= {13'd0, prepared_pitch};
    end else if (multiplier != 15'd0) begin
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  // Burst plan, one burst ahead of the data
  logic [5:0]  strip;
  logic [14:0] row;
  logic [34:0] cursor;
  logic [6:0]  beats_left;
  logic [34:0] row_next;
  logic [34:0] strip_next;
  logic [34:0] strip_second;
  logic [14:0] level_last_row;
  logic [5:0]  level_last_strip;
  logic        last_row;
  logic        last_strip;
  logic [4:0]  page_left;
  logic [4:0]  burst_beats;
  logic        burst_row_end;
  logic [7:0]  page_sum;
  logic [27:0] page_next;
  logic [34:0] burst_next;

  logic        plan_valid;
  logic        plan_take;
  logic [34:0] plan_address;
  logic [3:0]  plan_length;
  logic        plan_row_last;
  logic        plan_level_last;
  logic        plan_tail;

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

  // Only the last 16 beats of a page can cut a burst short
  always_comb begin
    burst_beats = 5'd16;
    if (beats_left < 7'd16) begin
      burst_beats = 5'(beats_left);
    end
    if (cursor[6:4] == 3'b111 && page_left < burst_beats) begin
      burst_beats = page_left;
    end
  end

  assign burst_row_end = beats_left == 7'(burst_beats);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      plan_state <= PLAN_IDLE;
      plan_valid <= 1'b0;
    end else if (job_start) begin
      plan_state <= PLAN_PREPARE;
      plan_valid <= 1'b0;
    end else if (job_abort | aborted) begin
      plan_state <= PLAN_IDLE;
      plan_valid <= 1'b0;
    end else begin
      if (plan_take) begin
        plan_valid <= 1'b0;
      end
      case (plan_state)
        PLAN_PREPARE: begin
          plan_state <= PLAN_SETUP;
        end
        PLAN_SETUP: begin
          plan_state <= PLAN_RUN;
        end
        PLAN_RUN: begin
          if (!plan_valid) begin
            plan_valid <= 1'b1;
            if (burst_row_end & last_row & last_strip) begin
              plan_state <= level_final ? PLAN_IDLE : PLAN_NEXT;
            end
          end
        end
        PLAN_NEXT: begin
          if (multiplier == 15'd0) begin
            plan_state <= PLAN_PREPARE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Step the level, strip, row and burst positions
  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      level_width <= (job.width[14:1] == 14'd0) ? 15'd1 : {1'b0, job.width[14:1]};
      level_height <= (job.height[14:1] == 14'd0) ? 15'd1 : {1'b0, job.height[14:1]};
      level_base <= job.dst_base[39:5];
    end else if (plan_state == PLAN_NEXT && multiplier == 15'd0) begin
      level_width <= (level_width[14:1] == 14'd0) ? 15'd1 : {1'b0, level_width[14:1]};
      level_height <= (level_height[14:1] == 14'd0) ? 15'd1 : {1'b0, level_height[14:1]};
      level_base <= level_base + 35'(product);
    end

    if (plan_state == PLAN_SETUP) begin
      level_pitch <= prepared_pitch;
      level_strips <= setup_strips;
      level_last_beats <= setup_last_beats;
      level_tail <= (level_width <= 15'd32) & (level_height <= 15'd32);
      level_final <= (level_width == 15'd1) & (level_height == 15'd1);
      strip <= 6'd0;
      row <= 15'd0;
      cursor <= level_base;
      beats_left <= (setup_strips == 6'd1) ? setup_last_beats : full_beats;
      row_next <= level_base + 35'(prepared_pitch);
      strip_next <= level_base + 35'(full_beats);
      level_last_row <= level_height - 15'd1;
      level_last_strip <= setup_strips - 6'd1;
    end else if (plan_state == PLAN_RUN && !plan_valid) begin
      plan_address <= cursor;
      plan_length <= 4'(burst_beats - 5'd1);
      plan_row_last <= burst_row_end;
      plan_level_last <= burst_row_end & last_row & last_strip;
      plan_tail <= level_tail;
      if (!burst_row_end) begin
        cursor <= burst_next;
        beats_left <= beats_left - 7'(burst_beats);
      end else if (!last_row) begin
        row <= row + 15'd1;
        cursor <= row_next;
        row_next <= row_next + 35'(level_pitch);
        beats_left <= (last_strip) ? level_last_beats : full_beats;
      end else if (!last_strip) begin
        strip <= strip + 6'd1;
        row <= 15'd0;
        cursor <= strip_next;
        row_next <= strip_second;
        strip_next <= strip_next + 35'(full_beats);
        beats_left <= (strip + 6'd2 == level_strips) ? level_last_beats : full_beats;
      end
    end
  end

  // Beat assembly
  logic [GROUP_BITS-1:0] group;
  logic                  group_end;
  logic [255:0]          merged_data;
  logic [31:0]           merged_strobe;
  logic [255:0]          beat_data;
  logic [31:0]           beat_strobe;
  logic                  beat_end;
  logic                  emit;
  logic                  emit_ready;
  logic                  advance;

  assign group_end = wide ? (group == GROUP_BITS'(WIDE_GROUPS - 1)) : (group == GROUP_BITS'(NARROW_GROUPS - 1));
  assign beat_end = group_end | held_last;

  // Place each lane in its word of the beat, clearing the beat at its first group
  for (genvar word = 0; word < 8; word++) begin : g_word
    localparam int NARROW_LANE = word % LANES;
    localparam int NARROW_GROUP = word / LANES;
    localparam int WIDE_LANE = (word / 2) % LANES;
    localparam int WIDE_GROUP = (word / 2) / LANES;
    localparam int HALF = word % 2;

    logic        selected;
    logic        valid;
    logic [31:0] value;

    assign selected = wide ? (group == GROUP_BITS'(WIDE_GROUP)) : (group == GROUP_BITS'(NARROW_GROUP));
    assign valid = wide ? held_mask[WIDE_LANE] : held_mask[NARROW_LANE];
    assign value = wide ? held_data[WIDE_LANE][32*HALF+:32] : held_data[NARROW_LANE][31:0];

    always_comb begin
      if (selected) begin
        merged_data[32*word+:32] = valid ? value : 32'd0;
        merged_strobe[4*word+:4] = {4{valid}};
      end else if (group == '0) begin
        merged_data[32*word+:32] = 32'd0;
        merged_strobe[4*word+:4] = 4'd0;
      end else begin
        merged_data[32*word+:32] = beat_data[32*word+:32];
        merged_strobe[4*word+:4] = beat_strobe[4*word+:4];
      end
    end
  end

  // Open bursts and zero fill after an abort
  logic       burst_open;
  logic [3:0] burst_left;
  logic       burst_row_last;
  logic       burst_level_last;
  logic       burst_tail;
  logic       fill;

  logic       w_room;
  logic       aw_room;
  logic       tag_room;
  logic       w_push;
  logic       w_push_last;
  logic       aw_push;

  assign fill = aborted & burst_open;
  assign emit_ready = w_room & (burst_open | (plan_valid & aw_room & tag_room));
  assign emit = held_valid & ~aborted & beat_end & emit_ready;
  assign advance = held_valid & ~aborted & (~beat_end | emit_ready);
  assign held_ready = advance | aborted;
  assign plan_take = emit & ~burst_open;

  assign w_push = emit | (fill & w_room);
  assign w_push_last = burst_open ? (burst_left == 4'd0) : (plan_length == 4'd0);
  assign aw_push = plan_take;

  always_ff @(posedge unit_clk) begin
    if (rst | job_start | aborted) begin
      group <= '0;
    end else if (advance) begin
      group <= beat_end ? '0 : group + 1'b1;
    end
    if (advance) begin
      beat_data <= merged_data;
      beat_strobe <= merged_strobe;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      burst_open <= 1'b0;
    end else if (w_push) begin
      burst_open <= ~w_push_last;
    end

    if (plan_take) begin
      burst_left <= plan_length - 4'd1;
      burst_row_last <= plan_row_last;
      burst_level_last <= plan_level_last;
      burst_tail <= plan_tail;
    end else if (w_push) begin
      burst_left <= burst_left - 4'd1;
    end
  end

  // Tail writes of tail levels, word index counted from the start of the level
  logic       tail_beat;
  logic [7:0] tail_word;

  assign tail_beat = emit & (burst_open ? burst_tail : plan_tail);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tail_write_valid <= 1'b0;
      tail_row_done <= 1'b0;
      tail_word <= 8'd0;
    end else begin
      tail_write_valid <= tail_beat;
      tail_row_done <= tail_beat & w_push_last & (burst_open ? burst_row_last : plan_row_last);
      if (job_start | (emit & w_push_last & (burst_open ? burst_level_last : plan_level_last))) begin
        tail_word <= 8'd0;
      end else if (tail_beat) begin
        tail_word <= tail_word + 8'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (tail_beat) begin
      tail_write_address <= tail_word;
      tail_write_data <= merged_data;
    end
  end

  // W port register and skid entries
  logic         w_port_valid;
  logic [255:0] w_port_data;
  logic [31:0]  w_port_strobe;
  logic         w_port_last;
  logic [1:0]   w_hold_count;
  logic [1:0]   w_hold_count_next;
  logic [255:0] w_hold_data [2];
  logic [31:0]  w_hold_strobe [2];
  logic         w_hold_last [2];
  logic         w_port_free;
  logic         w_hold_pop;
  logic         w_hold_push;
  logic [255:0] w_in_data;
  logic [31:0]  w_in_strobe;

  assign w_in_data = fill ? 256'd0 : merged_data;
  assign w_in_strobe = fill ? 32'd0 : merged_strobe;
  assign w_port_free = ~w_port_valid | m_axi_wready;
  assign w_hold_pop = w_port_free & (w_hold_count != 2'd0);
  assign w_hold_push = w_push & ~(w_port_free & (w_hold_count == 2'd0));
  assign w_hold_count_next = w_hold_count + {1'b0, w_hold_push} - {1'b0, w_hold_pop};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      w_port_valid <= 1'b0;
      w_hold_count <= 2'd0;
      w_room <= 1'b1;
    end else begin
      if (w_port_free) begin
        w_port_valid <= (w_hold_count != 2'd0) | w_push;
      end
      w_hold_count <= w_hold_count_next;
      w_room <= w_hold_count_next != 2'd2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (w_port_free) begin
      if (w_hold_count != 2'd0) begin
        w_port_data <= w_hold_data[0];
        w_port_strobe <= w_hold_strobe[0];
        w_port_last <= w_hold_last[0];
      end else begin
        w_port_data <= w_in_data;
        w_port_strobe <= w_in_strobe;
        w_port_last <= w_push_last;
      end
    end

    if (w_hold_pop) begin
      w_hold_data[0] <= w_hold_data[1];
      w_hold_strobe[0] <= w_hold_strobe[1];
      w_hold_last[0] <= w_hold_last[1];
    end
    if (w_hold_push) begin
      if (w_hold_count - {1'b0, w_hold_pop} == 2'd0) begin
        w_hold_data[0] <= w_in_data;
        w_hold_strobe[0] <= w_in_strobe;
        w_hold_last[0] <= w_push_last;
      end else begin
        w_hold_data[1] <= w_in_data;
        w_hold_strobe[1] <= w_in_strobe;
        w_hold_last[1] <= w_push_last;
      end
    end
  end

  assign m_axi_wvalid = w_port_valid & ~rst;
  assign m_axi_wdata = w_port_data;
  assign m_axi_wstrb = w_port_strobe;
  assign m_axi_wlast = w_port_last;

  // AW port register and skid entries
  logic        aw_port_valid;
  logic [34:0] aw_port_address;
  logic [3:0]  aw_port_length;
  logic [1:0]  aw_hold_count;
  logic [1:0]  aw_hold_count_next;
  logic [34:0] aw_hold_address [2];
  logic [3:0]  aw_hold_length [2];
  logic        aw_port_free;
  logic        aw_port_valid_next;
  logic        aw_hold_pop;
  logic        aw_hold_push;

  assign aw_port_free = ~aw_port_valid | m_axi_awready;
  assign aw_hold_pop = aw_port_free & (aw_hold_count != 2'd0);
  assign aw_hold_push = aw_push & ~(aw_port_free & (aw_hold_count == 2'd0));
  assign aw_hold_count_next = aw_hold_count + {1'b0, aw_hold_push} - {1'b0, aw_hold_pop};
  assign aw_port_valid_next = aw_port_free ? (aw_hold_count != 2'd0) | aw_push : aw_port_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      aw_port_valid <= 1'b0;
      aw_hold_count <= 2'd0;
      aw_room <= 1'b1;
    end else begin
      if (aw_port_free) begin
        aw_port_valid <= (aw_hold_count != 2'd0) | aw_push;
      end
      aw_hold_count <= aw_hold_count_next;
      // Start a burst only once every earlier write address has been taken, so that W never runs more than one
      // burst ahead of AW, which interconnects that route W by AW need
      aw_room <= (aw_hold_count_next == 2'd0) & ~aw_port_valid_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (aw_port_free) begin
      if (aw_hold_count != 2'd0) begin
        aw_port_address <= aw_hold_address[0];
        aw_port_length <= aw_hold_length[0];
      end else begin
        aw_port_address <= plan_address;
        aw_port_length <= plan_length;
      end
    end

    if (aw_hold_pop) begin
      aw_hold_address[0] <= aw_hold_address[1];
      aw_hold_length[0] <= aw_hold_length[1];
    end
    if (aw_hold_push) begin
      if (aw_hold_count - {1'b0, aw_hold_pop} == 2'd0) begin
        aw_hold_address[0] <= plan_address;
        aw_hold_length[0] <= plan_length;
      end else begin
        aw_hold_address[1] <= plan_address;
        aw_hold_length[1] <= plan_length;
      end
    end
  end

  assign m_axi_awvalid = aw_port_valid & ~rst;
  assign m_axi_awaddr = {aw_port_address, 5'd0};
  assign m_axi_awlen = {4'd0, aw_port_length};

  // Burst tags, read back in response order
  logic [1:0]          tag_queue [TAGS];
  logic [TAG_BITS-1:0] tag_write;
  logic [TAG_BITS-1:0] tag_read;
  logic [TAG_BITS:0]   tag_count;
  logic [TAG_BITS:0]   tag_count_next;
  logic                bready;
  logic                response;

  assign response = m_axi_bvalid & m_axi_bready;
  assign tag_count_next = tag_count + (TAG_BITS + 1)'(aw_push) - (TAG_BITS + 1)'(response);

  always_ff @(posedge unit_clk) begin
    if (aw_push) begin
      tag_queue[tag_write] <= {plan_row_last, plan_level_last};
    end
  end

  // B input register, with the tag of the response
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      tag_room <= 1'b1;
      bready <= 1'b1;
      row_done <= 1'b0;
      level_done <= 1'b0;
      write_error <= 1'b0;
      write_idle <= 1'b1;
    end else begin
      if (aw_push) begin
        tag_write <= tag_write + 1'b1;
      end
      if (response) begin
        tag_read <= tag_read + 1'b1;
      end
      tag_count <= tag_count_next;
      tag_room <= tag_count_next != (TAG_BITS + 1)'(TAGS);
      row_done <= response & tag_queue[tag_read][1];
      level_done <= response & tag_queue[tag_read][0];
      write_error <= response & m_axi_bresp[1];
      write_idle <= (tag_count_next == '0) & ~(w_push ? ~w_push_last : burst_open);
    end
  end

  assign m_axi_bready = bready & ~rst;

  // Keep the clock while a job, a burst or a pulse is in progress
  assign unit_enable = rst | job_start | job_abort | texel_valid | held_valid | ~texel_ready
                     | (plan_state != PLAN_IDLE) | plan_valid | (multiplier != 15'd0)
                     | (group != '0) | ~write_idle | w_port_valid | aw_port_valid
                     | tail_write_valid | tail_row_done | row_done | level_done | write_error;

endmodule
