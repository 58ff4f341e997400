// AHB-Lite registers
module ahb_regs
  import mipgen_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        start,
  output descriptor_t descriptor,
  input  logic        core_active,
  input  logic        core_reset,
  input  logic        done,
  input  logic [3:0]  done_error
);

  // Register indices (byte offset / 4)
  localparam logic [3:0] REG_SRC_BASE_LO = 4'd0;
  localparam logic [3:0] REG_SRC_BASE_HI = 4'd1;
  localparam logic [3:0] REG_SRC_PITCH = 4'd2;
  localparam logic [3:0] REG_SIZE = 4'd3;
  localparam logic [3:0] REG_FORMAT = 4'd4;
  localparam logic [3:0] REG_DST_BASE_LO = 4'd5;
  localparam logic [3:0] REG_DST_BASE_HI = 4'd6;
  localparam logic [3:0] REG_CONTROL = 4'd7;
  localparam logic [3:0] REG_STATUS = 4'd8;
  localparam logic [3:0] REG_CAPABILITY = 4'd9;
  localparam logic [3:0] REG_START = 4'd10;
  localparam logic [3:0] REG_UNLISTED = 4'd15;

  localparam logic [15:0] CAPABILITY_ID = 16'h4D47;

  // Data phase of the transfer in flight
  logic       data_valid;
  logic       data_write;
  logic       data_size_error;
  logic [3:0] data_register;
  logic       error_second;

  // Registers
  logic [39:0] src_base;
  logic [19:0] src_pitch;
  logic [14:0] width;
  logic [14:0] height;
  logic [2:0]  format;
  logic [39:0] dst_base;
  logic        irq_enable;
  logic        status_done;
  logic [3:0]  status_error;
  logic        pending;

  logic busy;
  logic descriptor_write;
  logic control_write;
  logic start_write;
  logic status_write;
  logic error_first;
  logic write_okay;
  logic start_accept;

  assign busy = pending | core_active;

  // Take the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= ahb_hsel & ahb_htrans[1] & ahb_hready;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hsel & ahb_htrans[1] & ahb_hready) begin
      data_write <= ahb_hwrite;
      data_size_error <= ahb_hsize != 3'd2;
      data_register <= (ahb_haddr[11:6] == 6'd0) ? ahb_haddr[5:2] : REG_UNLISTED;
    end
  end

  // Decide the response in the first data cycle
  assign descriptor_write = data_write & (data_register <= REG_DST_BASE_HI);
  assign control_write = data_write & (data_register == REG_CONTROL);
  assign start_write = data_write & (data_register == REG_START);
  assign status_write = data_write & (data_register == REG_STATUS);

  // START has an address of its own, so the response follows from the address phase alone
  assign error_first = data_valid & (data_size_error | (busy & (descriptor_write | start_write)));

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  assign write_okay = hresetn & data_valid & data_write & ~error_first;
  assign start_accept = write_okay & start_write;

  // Descriptor and control registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      src_base <= '0;
      src_pitch <= '0;
      width <= '0;
      height <= '0;
      format <= '0;
      dst_base <= '0;
      irq_enable <= 1'b0;
    end else if (write_okay) begin
      case (data_register)
        REG_SRC_BASE_LO: src_base[31:0] <= ahb_hwdata;
        REG_SRC_BASE_HI: src_base[39:32] <= ahb_hwdata[7:0];
        REG_SRC_PITCH: src_pitch <= ahb_hwdata[19:0];
        REG_SIZE: begin
          width <= ahb_hwdata[14:0];
          height <= ahb_hwdata[30:16];
        end
        REG_FORMAT: format <= ahb_hwdata[2:0];
        REG_DST_BASE_LO: dst_base[31:0] <= ahb_hwdata;
        REG_DST_BASE_HI: dst_base[39:32] <= ahb_hwdata[7:0];
        REG_CONTROL: irq_enable <= ahb_hwdata[1];
        default: ;
      endcase
    end
  end

  // Pending job, cleared only by its completion or a core reset because hresetn leaves a job alone
  always_ff @(posedge hclk) begin
    if (core_reset | done) begin
      pending <= 1'b0;
    end else if (start_accept) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    start <= start_accept;
  end

  // Status, where a completion wins over a clear in the same cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_done <= 1'b0;
      status_error <= '0;
    end else if (core_reset & pending) begin
      status_done <= 1'b1;
      status_error <= ERROR_RESET;
    end else if (done) begin
      status_done <= 1'b1;
      status_error <= done_error;
    end else if (write_okay & status_write & ahb_hwdata[1]) begin
      status_done <= 1'b0;
    end
  end

  assign irq = status_done & irq_enable;

  assign descriptor.src_base = src_base;
  assign descriptor.src_pitch = src_pitch;
  assign descriptor.width = width;
  assign descriptor.height = height;
  assign descriptor.format = format;
  assign descriptor.dst_base = dst_base;

  // Read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_valid & ~data_write & ~data_size_error) begin
      case (data_register)
        REG_SRC_BASE_LO: ahb_hrdata = src_base[31:0];
        REG_SRC_BASE_HI: ahb_hrdata[7:0] = src_base[39:32];
        REG_SRC_PITCH: ahb_hrdata[19:0] = src_pitch;
        REG_SIZE: begin
          ahb_hrdata[14:0] = width;
          ahb_hrdata[30:16] = height;
        end
        REG_FORMAT: ahb_hrdata[2:0] = format;
        REG_DST_BASE_LO: ahb_hrdata = dst_base[31:0];
        REG_DST_BASE_HI: ahb_hrdata[7:0] = dst_base[39:32];
        REG_CONTROL: ahb_hrdata[1] = irq_enable;
        REG_STATUS: begin
          ahb_hrdata[0] = busy;
          ahb_hrdata[1] = status_done;
          ahb_hrdata[7:4] = status_error;
        end
        REG_CAPABILITY: begin
          ahb_hrdata[3:0] = 4'(LANES);
          ahb_hrdata[31:16] = CAPABILITY_ID;
        end
        default: ;
      endcase
    end
  end

endmodule
