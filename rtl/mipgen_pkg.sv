// Mipgen shared definitions
package mipgen_pkg;

  // Pipeline latencies in enabled clock edges
  localparam int FILTER_LATENCY = 7;
  localparam int UNPACK_LATENCY = 2;
  localparam int ENCODE_LATENCY = 3;

  // Format codes
  localparam logic [2:0] FORMAT_RGBA8 = 3'd0;
  localparam logic [2:0] FORMAT_RGBA8_SRGB = 3'd1;
  localparam logic [2:0] FORMAT_RGB10A2 = 3'd2;
  localparam logic [2:0] FORMAT_R11G11B10F = 3'd3;
  localparam logic [2:0] FORMAT_RGBA16F = 3'd4;

  // Error codes
  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_SIZE = 4'd1;
  localparam logic [3:0] ERROR_ALIGN = 4'd2;
  localparam logic [3:0] ERROR_FORMAT = 4'd3;
  localparam logic [3:0] ERROR_READ = 4'd4;
  localparam logic [3:0] ERROR_WRITE = 4'd5;
  localparam logic [3:0] ERROR_RESET = 4'd6;

  // Job descriptor as launched into the core
  typedef struct packed {
    logic [39:0] src_base;
    logic [19:0] src_pitch;
    logic [14:0] width;
    logic [14:0] height;
    logic [2:0] format;
    logic [39:0] dst_base;
  } descriptor_t;

endpackage
