// Mipmap generation engine
module mipgen
  import mipgen_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // Fabric side
  logic        start;
  descriptor_t descriptor;
  logic        core_active;
  logic        core_reset;
  logic        done;
  logic [3:0]  done_error;

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .start         (start),
    .descriptor    (descriptor),
    .core_active   (core_active),
    .core_reset    (core_reset),
    .done          (done),
    .done_error    (done_error)
  );

  // Crossing to the core
  logic        launch_valid;
  logic        launch_ready;
  descriptor_t launch_descriptor;
  logic        finish_valid;
  logic        finish_ready;
  logic [3:0]  finish_error;
  logic        core_busy;

  cdc u_cdc (
    .hclk              (hclk),
    .start             (start),
    .descriptor        (descriptor),
    .core_active       (core_active),
    .core_reset        (core_reset),
    .done              (done),
    .done_error        (done_error),
    .clk               (clk),
    .rst               (rst),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_descriptor (launch_descriptor),
    .finish_valid      (finish_valid),
    .finish_ready      (finish_ready),
    .finish_error      (finish_error),
    .core_busy         (core_busy)
  );

  // Sequencer
  logic        job_start;
  logic        job_abort;
  descriptor_t job;
  logic        ar_valid;
  logic        ar_ready;
  logic [39:0] ar_addr;
  logic [7:0]  ar_len;
  logic        read_error;
  logic        read_idle;
  logic        source_tail;
  logic        tail_read_valid;
  logic        tail_read_ready;
  logic [7:0]  tail_read_address;
  logic        row_done;
  logic        level_done;
  logic        tail_row_done;
  logic        write_error;
  logic        write_idle;
  logic        pipeline_idle;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_descriptor (launch_descriptor),
    .finish_valid      (finish_valid),
    .finish_ready      (finish_ready),
    .finish_error      (finish_error),
    .core_busy         (core_busy),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .job               (job),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .read_error        (read_error),
    .read_idle         (read_idle),
    .source_tail       (source_tail),
    .tail_read_valid   (tail_read_valid),
    .tail_read_ready   (tail_read_ready),
    .tail_read_address (tail_read_address),
    .row_done          (row_done),
    .level_done        (level_done),
    .tail_row_done     (tail_row_done),
    .write_error       (write_error),
    .write_idle        (write_idle),
    .pipeline_idle     (pipeline_idle)
  );

  // AXI read port
  logic         axi_beat_valid;
  logic         axi_beat_ready;
  logic [255:0] axi_beat_data;

  axi_read u_axi_read (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .job_abort     (job_abort),
    .beat_valid    (axi_beat_valid),
    .beat_ready    (axi_beat_ready),
    .beat_data     (axi_beat_data),
    .read_error    (read_error),
    .read_idle     (read_idle)
  );

  // Tail buffer
  logic         tail_write_valid;
  logic [7:0]   tail_write_address;
  logic [255:0] tail_write_data;
  logic         tail_beat_valid;
  logic         tail_beat_ready;
  logic [255:0] tail_beat_data;

  tail_buffer u_tail_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .job_abort     (job_abort),
    .write_valid   (tail_write_valid),
    .write_address (tail_write_address),
    .write_data    (tail_write_data),
    .read_valid    (tail_read_valid),
    .read_ready    (tail_read_ready),
    .read_address  (tail_read_address),
    .data_valid    (tail_beat_valid),
    .data_ready    (tail_beat_ready),
    .data          (tail_beat_data)
  );

  // Select the source of fetch
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;

  assign beat_valid = source_tail ? tail_beat_valid : axi_beat_valid;
  assign beat_data = source_tail ? tail_beat_data : axi_beat_data;
  assign axi_beat_ready = beat_ready & ~source_tail;
  assign tail_beat_ready = beat_ready & source_tail;

  // Fetch
  logic                     source_valid;
  logic                     source_ready;
  logic [2*LANES-1:0][63:0] source_data;
  logic [2*LANES-1:0]       source_mask;
  logic                     source_last;
  logic                     fetch_idle;

  fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_abort   (job_abort),
    .job         (job),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .texel_valid (source_valid),
    .texel_ready (source_ready),
    .texel_data  (source_data),
    .texel_mask  (source_mask),
    .texel_last  (source_last),
    .idle        (fetch_idle)
  );

  // Horizontal filter
  logic                   half_valid;
  logic                   half_ready;
  logic [LANES-1:0][63:0] half_data;
  logic [LANES-1:0]       half_mask;
  logic                   half_last;
  logic                   hfilter_idle;

  hfilter #(
    .LANES (LANES)
  ) u_hfilter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_abort   (job_abort),
    .job         (job),
    .texel_valid (source_valid),
    .texel_ready (source_ready),
    .texel_data  (source_data),
    .texel_mask  (source_mask),
    .texel_last  (source_last),
    .half_valid  (half_valid),
    .half_ready  (half_ready),
    .half_data   (half_data),
    .half_mask   (half_mask),
    .half_last   (half_last),
    .idle        (hfilter_idle)
  );

  // Line buffers
  logic                        rows_valid;
  logic                        rows_ready;
  logic [2:0][LANES-1:0][63:0] rows_data;
  logic [LANES-1:0]            rows_mask;
  logic                        rows_last;
  logic                        line_buffer_idle;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .job_start  (job_start),
    .job_abort  (job_abort),
    .job        (job),
    .half_valid (half_valid),
    .half_ready (half_ready),
    .half_data  (half_data),
    .half_mask  (half_mask),
    .half_last  (half_last),
    .rows_valid (rows_valid),
    .rows_ready (rows_ready),
    .rows_data  (rows_data),
    .rows_mask  (rows_mask),
    .rows_last  (rows_last),
    .idle       (line_buffer_idle)
  );

  // Vertical filter
  logic                   filtered_valid;
  logic                   filtered_ready;
  logic [LANES-1:0][63:0] filtered_data;
  logic [LANES-1:0]       filtered_mask;
  logic                   filtered_last;
  logic                   vfilter_idle;

  vfilter #(
    .LANES (LANES)
  ) u_vfilter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_start   (job_start),
    .job_abort   (job_abort),
    .job         (job),
    .rows_valid  (rows_valid),
    .rows_ready  (rows_ready),
    .rows_data   (rows_data),
    .rows_mask   (rows_mask),
    .rows_last   (rows_last),
    .texel_valid (filtered_valid),
    .texel_ready (filtered_ready),
    .texel_data  (filtered_data),
    .texel_mask  (filtered_mask),
    .texel_last  (filtered_last),
    .idle        (vfilter_idle)
  );

  // Re-encode
  logic                   encoded_valid;
  logic                   encoded_ready;
  logic [LANES-1:0][63:0] encoded_data;
  logic [LANES-1:0]       encoded_mask;
  logic                   encoded_last;
  logic                   encode_idle;

  encode #(
    .LANES (LANES)
  ) u_encode (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_abort      (job_abort),
    .job            (job),
    .filtered_valid (filtered_valid),
    .filtered_ready (filtered_ready),
    .filtered_data  (filtered_data),
    .filtered_mask  (filtered_mask),
    .filtered_last  (filtered_last),
    .texel_valid    (encoded_valid),
    .texel_ready    (encoded_ready),
    .texel_data     (encoded_data),
    .texel_mask     (encoded_mask),
    .texel_last     (encoded_last),
    .idle           (encode_idle)
  );

  // Write-back
  write_back #(
    .LANES (LANES)
  ) u_write_back (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .job_start          (job_start),
    .job_abort          (job_abort),
    .job                (job),
    .texel_valid        (encoded_valid),
    .texel_ready        (encoded_ready),
    .texel_data         (encoded_data),
    .texel_mask         (encoded_mask),
    .texel_last         (encoded_last),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_bresp        (m_axi_bresp),
    .tail_write_valid   (tail_write_valid),
    .tail_write_address (tail_write_address),
    .tail_write_data    (tail_write_data),
    .row_done           (row_done),
    .level_done         (level_done),
    .tail_row_done      (tail_row_done),
    .write_error        (write_error),
    .write_idle         (write_idle)
  );

  assign pipeline_idle = fetch_idle & hfilter_idle & line_buffer_idle & vfilter_idle & encode_idle;

endmodule
