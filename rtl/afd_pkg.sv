// Sardine-AFD shared definitions

package afd_pkg;

  // sizing
  localparam int CHANNELS = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_SLIP_LEVEL = 6;
  localparam int CANDIDATES = 6;
  localparam int COUNT_BITS = 24;

  // format codes on dec_format
  localparam logic [3:0] FMT_NONE = 4'd0;
  localparam logic [3:0] FMT_AHD720 = 4'd1;
  localparam logic [3:0] FMT_AHD1080 = 4'd2;
  localparam logic [3:0] FMT_TVI720 = 4'd3;
  localparam logic [3:0] FMT_TVI1080 = 4'd4;
  localparam logic [3:0] FMT_CVI720 = 4'd5;
  localparam logic [3:0] FMT_CVI1080 = 4'd6;
  localparam logic [3:0] FMT_NTSC = 4'd7;
  localparam logic [3:0] FMT_PAL = 4'd8;

  // register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_DWELL = 16'h0008;
  localparam logic [15:0] REG_SYNC = 16'h000C;
  localparam logic [15:0] REG_BURST = 16'h0010;
  localparam logic [15:0] REG_NCO_INC0 = 16'h0020;
  localparam logic [15:0] REG_STATUS0 = 16'h0040;
  localparam logic [15:0] REG_SLIPS0 = 16'h0060;
  localparam logic [15:0] REG_MODE = 16'h0080;
  localparam logic [15:0] REG_LANE_SAMPLES = 16'h0084;
  localparam logic [15:0] REG_DWELL_CYCLES = 16'h0088;
  localparam logic [15:0] REG_CONFIG = 16'h008C;

  // memory windows
  localparam logic [15:0] WIN_LINE = 16'h4000;
  localparam logic [15:0] WIN_LEVEL = 16'h6000;
  localparam logic [15:0] WIN_EVENT = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4146_4401;

endpackage
