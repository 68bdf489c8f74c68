// Link layer package

package link_pkg;

  // Sizing
  parameter int REPLAY_INDEX_DEPTH = 24;
  parameter int LANES = 4;
  parameter int REPLAY_LINES = 512;
  parameter int TILE_SCAN_CHAINS = 17;
  parameter int SPINE_SCAN_CHAINS = 8;
  parameter int PORTS = 8;

  // Framing limits in dwords
  parameter int MAX_PAYLOAD_DWORDS = 64;
  parameter int MAX_TLP_DWORDS = 4 + MAX_PAYLOAD_DWORDS + 1;
  parameter int MAX_FRAMED_DWORDS = MAX_TLP_DWORDS + 2;
  parameter int MIN_FRAMED_DWORDS = 5;

  // Receive bus
  parameter int RX_READY_LOW_MAX = 4;
  parameter int MAX_LANE_SKEW = 8;

  // Scrambler seeds, lane 0 to 3
  parameter logic [22:0] SCRAMBLER_SEED [LANES] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};

  // Block symbols
  parameter logic [1:0] SYNC_DATA = 2'b10;
  parameter logic [1:0] SYNC_ORDERED_SET = 2'b01;
  parameter logic [31:0] WORD_EIEOS = 32'hFF00FF00;
  parameter logic [31:0] WORD_SKP = 32'hAAAAAAAA;
  parameter logic [31:0] WORD_SKP_END = 32'h000000E1;
  parameter logic [31:0] WORD_SDS_FIRST = 32'h555555E1;
  parameter logic [31:0] WORD_SDS = 32'h55555555;

  // Data stream tokens
  parameter logic [31:0] TOKEN_IDL = 32'h00000000;
  parameter logic [31:0] TOKEN_EDB = 32'hC0C0C0C0;
  parameter logic [31:0] TOKEN_EDS = 32'h0090801F;
  parameter logic [15:0] TOKEN_SDP = 16'hACF0;
  parameter int SKP_INTERVAL_BLOCKS = 32;
  parameter int SKP_MAX_BLOCKS = 37;

  // DLLP types
  parameter logic [7:0] DLLP_ACK = 8'h00;
  parameter logic [7:0] DLLP_NAK = 8'h10;
  parameter logic [7:0] DLLP_INITFC1_P = 8'h40;
  parameter logic [7:0] DLLP_INITFC1_NP = 8'h50;
  parameter logic [7:0] DLLP_INITFC1_CPL = 8'h60;
  parameter logic [7:0] DLLP_INITFC2_P = 8'hC0;
  parameter logic [7:0] DLLP_INITFC2_NP = 8'hD0;
  parameter logic [7:0] DLLP_INITFC2_CPL = 8'hE0;
  parameter logic [7:0] DLLP_UPDATEFC_P = 8'h80;
  parameter logic [7:0] DLLP_UPDATEFC_NP = 8'h90;
  parameter logic [7:0] DLLP_UPDATEFC_CPL = 8'hA0;

  // Credit classes
  parameter logic [1:0] CLASS_P = 2'd0;
  parameter logic [1:0] CLASS_NP = 2'd1;
  parameter logic [1:0] CLASS_CPL = 2'd2;

  // Initial receive credits, header and data (16-byte units)
  parameter logic [7:0] INIT_HEADER_CREDITS [3] = '{8'd32, 8'd16, 8'd32};
  parameter logic [11:0] INIT_DATA_CREDITS [3] = '{12'd256, 12'd16, 12'd256};

  // Link states from the PHY
  parameter logic [3:0] LINK_DETECT = 4'd0;
  parameter logic [3:0] LINK_POLLING = 4'd1;
  parameter logic [3:0] LINK_CONFIG = 4'd2;
  parameter logic [3:0] LINK_L0 = 4'd3;
  parameter logic [3:0] LINK_RECOVERY = 4'd4;
  parameter logic [3:0] LINK_DISABLED = 4'd5;

  // Timers in core cycles
  parameter int REPLAY_TIMER_LIMIT = 1024;
  parameter int ACK_LATENCY_LIMIT = 256;
  parameter int INITFC_PERIOD = 64;
  parameter int UPDATEFC_PERIOD = 512;
  parameter int RING_TIMEOUT = 256;

  // Elastic buffer watermarks, in words of fill
  parameter logic [4:0] EB_ADD_WATERMARK = 5'd6;
  parameter logic [4:0] EB_DROP_WATERMARK = 5'd14;

  // Legal programmed watermarks, with a gap between the ranges that keeps add and drop apart
  parameter logic [4:0] EB_ADD_WATERMARK_MIN = 5'd5;
  parameter logic [4:0] EB_ADD_WATERMARK_MAX = 5'd10;
  parameter logic [4:0] EB_DROP_WATERMARK_MIN = 5'd12;
  parameter logic [4:0] EB_DROP_WATERMARK_MAX = 5'd14;

  // Ring flit kinds
  parameter logic [1:0] FLIT_NONE = 2'd0;
  parameter logic [1:0] FLIT_WRITE = 2'd1;
  parameter logic [1:0] FLIT_READ = 2'd2;
  parameter logic [1:0] FLIT_RESPONSE = 2'd3;

  // Register addresses
  parameter logic [5:0] REG_STATUS = 6'h00;
  parameter logic [5:0] REG_CONTROL = 6'h01;
  parameter logic [5:0] REG_RX_BAD_TLP = 6'h02;
  parameter logic [5:0] REG_RX_BAD_DLLP = 6'h03;
  parameter logic [5:0] REG_REPLAY_COUNT = 6'h04;
  parameter logic [5:0] REG_RX_OVERFLOW = 6'h05;
  parameter logic [5:0] REG_FRAMING_ERROR = 6'h06;
  parameter logic [5:0] REG_REPLAY_TIMER_LIMIT = 6'h07;
  parameter logic [5:0] REG_ACK_LATENCY_LIMIT = 6'h08;
  parameter logic [5:0] REG_EB_WATERMARK_BASE = 6'h10;
  parameter logic [5:0] REG_EB_ERROR_STATUS = 6'h14;

endpackage
