// Link subsystem top

module link_subsystem
  import link_pkg::*;
(
  // Shared clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Scan
  input  logic          scan_enable,
  // Spine chains are stitched after placement, so their inputs have no load yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS*TILE_SCAN_CHAINS+SPINE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORTS*TILE_SCAN_CHAINS+SPINE_SCAN_CHAINS-1:0] scan_out,

  // Ring host
  input  logic          ring_request_valid,
  output logic          ring_request_ready,
  input  logic          ring_request_write,
  input  logic [2:0]    ring_request_port,
  input  logic [5:0]    ring_request_address,
  input  logic [15:0]   ring_request_data,
  output logic          ring_response_valid,
  output logic          ring_response_error,
  output logic [15:0]   ring_response_data,

  // Port 0
  input  logic          port0_lane0_rx_clk,
  input  logic [31:0]   port0_lane0_rx_data,
  output logic [31:0]   port0_lane0_tx_data,
  input  logic          port0_lane1_rx_clk,
  input  logic [31:0]   port0_lane1_rx_data,
  output logic [31:0]   port0_lane1_tx_data,
  input  logic          port0_lane2_rx_clk,
  input  logic [31:0]   port0_lane2_rx_data,
  output logic [31:0]   port0_lane2_tx_data,
  input  logic          port0_lane3_rx_clk,
  input  logic [31:0]   port0_lane3_rx_data,
  output logic [31:0]   port0_lane3_tx_data,
  input  logic          port0_rx_rst_n,
  output logic          port0_rx_tlp_valid,
  output logic [127:0]  port0_rx_tlp_data,
  output logic          port0_rx_tlp_sop,
  output logic          port0_rx_tlp_eop,
  output logic [1:0]    port0_rx_tlp_sop_dword,
  output logic [1:0]    port0_rx_tlp_eop_dword,
  output logic          port0_rx_tlp_error,
  input  logic          port0_rx_tlp_ready,
  input  logic          port0_tx_tlp_valid,
  input  logic [127:0]  port0_tx_tlp_data,
  input  logic          port0_tx_tlp_sop,
  input  logic          port0_tx_tlp_eop,
  input  logic [1:0]    port0_tx_tlp_sop_dword,
  input  logic [1:0]    port0_tx_tlp_eop_dword,
  output logic          port0_tx_tlp_ready,
  input  logic          port0_credit_release_valid,
  input  logic [1:0]    port0_credit_release_class,
  input  logic [3:0]    port0_credit_release_header,
  input  logic [7:0]    port0_credit_release_data,
  input  logic          port0_credit_rx_empty,
  input  logic [3:0]    port0_link_state,
  output logic          port0_credit_tx_limit_valid,
  output logic [1:0]    port0_credit_tx_limit_class,
  output logic [7:0]    port0_credit_tx_limit_header,
  output logic [11:0]   port0_credit_tx_limit_data,
  output logic          port0_credit_tx_limit_infinite_header,
  output logic          port0_credit_tx_limit_infinite_data,
  output logic          port0_link_dl_up,
  output logic          port0_link_retrain,

  // Port 1
  input  logic          port1_lane0_rx_clk,
  input  logic [31:0]   port1_lane0_rx_data,
  output logic [31:0]   port1_lane0_tx_data,
  input  logic          port1_lane1_rx_clk,
  input  logic [31:0]   port1_lane1_rx_data,
  output logic [31:0]   port1_lane1_tx_data,
  input  logic          port1_lane2_rx_clk,
  input  logic [31:0]   port1_lane2_rx_data,
  output logic [31:0]   port1_lane2_tx_data,
  input  logic          port1_lane3_rx_clk,
  input  logic [31:0]   port1_lane3_rx_data,
  output logic [31:0]   port1_lane3_tx_data,
  input  logic          port1_rx_rst_n,
  output logic          port1_rx_tlp_valid,
  output logic [127:0]  port1_rx_tlp_data,
  output logic          port1_rx_tlp_sop,
  output logic          port1_rx_tlp_eop,
  output logic [1:0]    port1_rx_tlp_sop_dword,
  output logic [1:0]    port1_rx_tlp_eop_dword,
  output logic          port1_rx_tlp_error,
  input  logic          port1_rx_tlp_ready,
  input  logic          port1_tx_tlp_valid,
  input  logic [127:0]  port1_tx_tlp_data,
  input  logic          port1_tx_tlp_sop,
  input  logic          port1_tx_tlp_eop,
  input  logic [1:0]    port1_tx_tlp_sop_dword,
  input  logic [1:0]    port1_tx_tlp_eop_dword,
  output logic          port1_tx_tlp_ready,
  input  logic          port1_credit_release_valid,
  input  logic [1:0]    port1_credit_release_class,
  input  logic [3:0]    port1_credit_release_header,
  input  logic [7:0]    port1_credit_release_data,
  input  logic          port1_credit_rx_empty,
  input  logic [3:0]    port1_link_state,
  output logic          port1_credit_tx_limit_valid,
  output logic [1:0]    port1_credit_tx_limit_class,
  output logic [7:0]    port1_credit_tx_limit_header,
  output logic [11:0]   port1_credit_tx_limit_data,
  output logic          port1_credit_tx_limit_infinite_header,
  output logic          port1_credit_tx_limit_infinite_data,
  output logic          port1_link_dl_up,
  output logic          port1_link_retrain,

  // Port 2
  input  logic          port2_lane0_rx_clk,
  input  logic [31:0]   port2_lane0_rx_data,
  output logic [31:0]   port2_lane0_tx_data,
  input  logic          port2_lane1_rx_clk,
  input  logic [31:0]   port2_lane1_rx_data,
  output logic [31:0]   port2_lane1_tx_data,
  input  logic          port2_lane2_rx_clk,
  input  logic [31:0]   port2_lane2_rx_data,
  output logic [31:0]   port2_lane2_tx_data,
  input  logic          port2_lane3_rx_clk,
  input  logic [31:0]   port2_lane3_rx_data,
  output logic [31:0]   port2_lane3_tx_data,
  input  logic          port2_rx_rst_n,
  output logic          port2_rx_tlp_valid,
  output logic [127:0]  port2_rx_tlp_data,
  output logic          port2_rx_tlp_sop,
  output logic          port2_rx_tlp_eop,
  output logic [1:0]    port2_rx_tlp_sop_dword,
  output logic [1:0]    port2_rx_tlp_eop_dword,
  output logic          port2_rx_tlp_error,
  input  logic          port2_rx_tlp_ready,
  input  logic          port2_tx_tlp_valid,
  input  logic [127:0]  port2_tx_tlp_data,
  input  logic          port2_tx_tlp_sop,
  input  logic          port2_tx_tlp_eop,
  input  logic [1:0]    port2_tx_tlp_sop_dword,
  input  logic [1:0]    port2_tx_tlp_eop_dword,
  output logic          port2_tx_tlp_ready,
  input  logic          port2_credit_release_valid,
  input  logic [1:0]    port2_credit_release_class,
  input  logic [3:0]    port2_credit_release_header,
  input  logic [7:0]    port2_credit_release_data,
  input  logic          port2_credit_rx_empty,
  input  logic [3:0]    port2_link_state,
  output logic          port2_credit_tx_limit_valid,
  output logic [1:0]    port2_credit_tx_limit_class,
  output logic [7:0]    port2_credit_tx_limit_header,
  output logic [11:0]   port2_credit_tx_limit_data,
  output logic          port2_credit_tx_limit_infinite_header,
  output logic          port2_credit_tx_limit_infinite_data,
  output logic          port2_link_dl_up,
  output logic          port2_link_retrain,

  // Port 3
  input  logic          port3_lane0_rx_clk,
  input  logic [31:0]   port3_lane0_rx_data,
  output logic [31:0]   port3_lane0_tx_data,
  input  logic          port3_lane1_rx_clk,
  input  logic [31:0]   port3_lane1_rx_data,
  output logic [31:0]   port3_lane1_tx_data,
  input  logic          port3_lane2_rx_clk,
  input  logic [31:0]   port3_lane2_rx_data,
  output logic [31:0]   port3_lane2_tx_data,
  input  logic          port3_lane3_rx_clk,
  input  logic [31:0]   port3_lane3_rx_data,
  output logic [31:0]   port3_lane3_tx_data,
  input  logic          port3_rx_rst_n,
  output logic          port3_rx_tlp_valid,
  output logic [127:0]  port3_rx_tlp_data,
  output logic          port3_rx_tlp_sop,
  output logic          port3_rx_tlp_eop,
  output logic [1:0]    port3_rx_tlp_sop_dword,
  output logic [1:0]    port3_rx_tlp_eop_dword,
  output logic          port3_rx_tlp_error,
  input  logic          port3_rx_tlp_ready,
  input  logic          port3_tx_tlp_valid,
  input  logic [127:0]  port3_tx_tlp_data,
  input  logic          port3_tx_tlp_sop,
  input  logic          port3_tx_tlp_eop,
  input  logic [1:0]    port3_tx_tlp_sop_dword,
  input  logic [1:0]    port3_tx_tlp_eop_dword,
  output logic          port3_tx_tlp_ready,
  input  logic          port3_credit_release_valid,
  input  logic [1:0]    port3_credit_release_class,
  input  logic [3:0]    port3_credit_release_header,
  input  logic [7:0]    port3_credit_release_data,
  input  logic          port3_credit_rx_empty,
  input  logic [3:0]    port3_link_state,
  output logic          port3_credit_tx_limit_valid,
  output logic [1:0]    port3_credit_tx_limit_class,
  output logic [7:0]    port3_credit_tx_limit_header,
  output logic [11:0]   port3_credit_tx_limit_data,
  output logic          port3_credit_tx_limit_infinite_header,
  output logic          port3_credit_tx_limit_infinite_data,
  output logic          port3_link_dl_up,
  output logic          port3_link_retrain,

  // Port 4
  input  logic          port4_lane0_rx_clk,
  input  logic [31:0]   port4_lane0_rx_data,
  output logic [31:0]   port4_lane0_tx_data,
  input  logic          port4_lane1_rx_clk,
  input  logic [31:0]   port4_lane1_rx_data,
  output logic [31:0]   port4_lane1_tx_data,
  input  logic          port4_lane2_rx_clk,
  input  logic [31:0]   port4_lane2_rx_data,
  output logic [31:0]   port4_lane2_tx_data,
  input  logic          port4_lane3_rx_clk,
  input  logic [31:0]   port4_lane3_rx_data,
  output logic [31:0]   port4_lane3_tx_data,
  input  logic          port4_rx_rst_n,
  output logic          port4_rx_tlp_valid,
  output logic [127:0]  port4_rx_tlp_data,
  output logic          port4_rx_tlp_sop,
  output logic          port4_rx_tlp_eop,
  output logic [1:0]    port4_rx_tlp_sop_dword,
  output logic [1:0]    port4_rx_tlp_eop_dword,
  output logic          port4_rx_tlp_error,
  input  logic          port4_rx_tlp_ready,
  input  logic          port4_tx_tlp_valid,
  input  logic [127:0]  port4_tx_tlp_data,
  input  logic          port4_tx_tlp_sop,
  input  logic          port4_tx_tlp_eop,
  input  logic [1:0]    port4_tx_tlp_sop_dword,
  input  logic [1:0]    port4_tx_tlp_eop_dword,
  output logic          port4_tx_tlp_ready,
  input  logic          port4_credit_release_valid,
  input  logic [1:0]    port4_credit_release_class,
  input  logic [3:0]    port4_credit_release_header,
  input  logic [7:0]    port4_credit_release_data,
  input  logic          port4_credit_rx_empty,
  input  logic [3:0]    port4_link_state,
  output logic          port4_credit_tx_limit_valid,
  output logic [1:0]    port4_credit_tx_limit_class,
  output logic [7:0]    port4_credit_tx_limit_header,
  output logic [11:0]   port4_credit_tx_limit_data,
  output logic          port4_credit_tx_limit_infinite_header,
  output logic          port4_credit_tx_limit_infinite_data,
  output logic          port4_link_dl_up,
  output logic          port4_link_retrain,

  // Port 5
  input  logic          port5_lane0_rx_clk,
  input  logic [31:0]   port5_lane0_rx_data,
  output logic [31:0]   port5_lane0_tx_data,
  input  logic          port5_lane1_rx_clk,
  input  logic [31:0]   port5_lane1_rx_data,
  output logic [31:0]   port5_lane1_tx_data,
  input  logic          port5_lane2_rx_clk,
  input  logic [31:0]   port5_lane2_rx_data,
  output logic [31:0]   port5_lane2_tx_data,
  input  logic          port5_lane3_rx_clk,
  input  logic [31:0]   port5_lane3_rx_data,
  output logic [31:0]   port5_lane3_tx_data,
  input  logic          port5_rx_rst_n,
  output logic          port5_rx_tlp_valid,
  output logic [127:0]  port5_rx_tlp_data,
  output logic          port5_rx_tlp_sop,
  output logic          port5_rx_tlp_eop,
  output logic [1:0]    port5_rx_tlp_sop_dword,
  output logic [1:0]    port5_rx_tlp_eop_dword,
  output logic          port5_rx_tlp_error,
  input  logic          port5_rx_tlp_ready,
  input  logic          port5_tx_tlp_valid,
  input  logic [127:0]  port5_tx_tlp_data,
  input  logic          port5_tx_tlp_sop,
  input  logic          port5_tx_tlp_eop,
  input  logic [1:0]    port5_tx_tlp_sop_dword,
  input  logic [1:0]    port5_tx_tlp_eop_dword,
  output logic          port5_tx_tlp_ready,
  input  logic          port5_credit_release_valid,
  input  logic [1:0]    port5_credit_release_class,
  input  logic [3:0]    port5_credit_release_header,
  input  logic [7:0]    port5_credit_release_data,
  input  logic          port5_credit_rx_empty,
  input  logic [3:0]    port5_link_state,
  output logic          port5_credit_tx_limit_valid,
  output logic [1:0]    port5_credit_tx_limit_class,
  output logic [7:0]    port5_credit_tx_limit_header,
  output logic [11:0]   port5_credit_tx_limit_data,
  output logic          port5_credit_tx_limit_infinite_header,
  output logic          port5_credit_tx_limit_infinite_data,
  output logic          port5_link_dl_up,
  output logic          port5_link_retrain,

  // Port 6
  input  logic          port6_lane0_rx_clk,
  input  logic [31:0]   port6_lane0_rx_data,
  output logic [31:0]   port6_lane0_tx_data,
  input  logic          port6_lane1_rx_clk,
  input  logic [31:0]   port6_lane1_rx_data,
  output logic [31:0]   port6_lane1_tx_data,
  input  logic          port6_lane2_rx_clk,
  input  logic [31:0]   port6_lane2_rx_data,
  output logic [31:0]   port6_lane2_tx_data,
  input  logic          port6_lane3_rx_clk,
  input  logic [31:0]   port6_lane3_rx_data,
  output logic [31:0]   port6_lane3_tx_data,
  input  logic          port6_rx_rst_n,
  output logic          port6_rx_tlp_valid,
  output logic [127:0]  port6_rx_tlp_data,
  output logic          port6_rx_tlp_sop,
  output logic          port6_rx_tlp_eop,
  output logic [1:0]    port6_rx_tlp_sop_dword,
  output logic [1:0]    port6_rx_tlp_eop_dword,
  output logic          port6_rx_tlp_error,
  input  logic          port6_rx_tlp_ready,
  input  logic          port6_tx_tlp_valid,
  input  logic [127:0]  port6_tx_tlp_data,
  input  logic          port6_tx_tlp_sop,
  input  logic          port6_tx_tlp_eop,
  input  logic [1:0]    port6_tx_tlp_sop_dword,
  input  logic [1:0]    port6_tx_tlp_eop_dword,
  output logic          port6_tx_tlp_ready,
  input  logic          port6_credit_release_valid,
  input  logic [1:0]    port6_credit_release_class,
  input  logic [3:0]    port6_credit_release_header,
  input  logic [7:0]    port6_credit_release_data,
  input  logic          port6_credit_rx_empty,
  input  logic [3:0]    port6_link_state,
  output logic          port6_credit_tx_limit_valid,
  output logic [1:0]    port6_credit_tx_limit_class,
  output logic [7:0]    port6_credit_tx_limit_header,
  output logic [11:0]   port6_credit_tx_limit_data,
  output logic          port6_credit_tx_limit_infinite_header,
  output logic          port6_credit_tx_limit_infinite_data,
  output logic          port6_link_dl_up,
  output logic          port6_link_retrain,

  // Port 7
  input  logic          port7_lane0_rx_clk,
  input  logic [31:0]   port7_lane0_rx_data,
  output logic [31:0]   port7_lane0_tx_data,
  input  logic          port7_lane1_rx_clk,
  input  logic [31:0]   port7_lane1_rx_data,
  output logic [31:0]   port7_lane1_tx_data,
  input  logic          port7_lane2_rx_clk,
  input  logic [31:0]   port7_lane2_rx_data,
  output logic [31:0]   port7_lane2_tx_data,
  input  logic          port7_lane3_rx_clk,
  input  logic [31:0]   port7_lane3_rx_data,
  output logic [31:0]   port7_lane3_tx_data,
  input  logic          port7_rx_rst_n,
  output logic          port7_rx_tlp_valid,
  output logic [127:0]  port7_rx_tlp_data,
  output logic          port7_rx_tlp_sop,
  output logic          port7_rx_tlp_eop,
  output logic [1:0]    port7_rx_tlp_sop_dword,
  output logic [1:0]    port7_rx_tlp_eop_dword,
  output logic          port7_rx_tlp_error,
  input  logic          port7_rx_tlp_ready,
  input  logic          port7_tx_tlp_valid,
  input  logic [127:0]  port7_tx_tlp_data,
  input  logic          port7_tx_tlp_sop,
  input  logic          port7_tx_tlp_eop,
  input  logic [1:0]    port7_tx_tlp_sop_dword,
  input  logic [1:0]    port7_tx_tlp_eop_dword,
  output logic          port7_tx_tlp_ready,
  input  logic          port7_credit_release_valid,
  input  logic [1:0]    port7_credit_release_class,
  input  logic [3:0]    port7_credit_release_header,
  input  logic [7:0]    port7_credit_release_data,
  input  logic          port7_credit_rx_empty,
  input  logic [3:0]    port7_link_state,
  output logic          port7_credit_tx_limit_valid,
  output logic [1:0]    port7_credit_tx_limit_class,
  output logic [7:0]    port7_credit_tx_limit_header,
  output logic [11:0]   port7_credit_tx_limit_data,
  output logic          port7_credit_tx_limit_infinite_header,
  output logic          port7_credit_tx_limit_infinite_data,
  output logic          port7_link_dl_up,
  output logic          port7_link_retrain
);

  localparam int TILE_CHAINS = TILE_SCAN_CHAINS;
  localparam int RX_WIDTH = 135;
  localparam int TX_WIDTH = 134;

  // Synchronize the spine resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_async(core_rst_n),
    .reset(core_reset)
  );

  // The root asserts its ring reset at a clock edge, so that it never sends a
  // torn flit to a node that takes its own ring reset an edge later
  reset_sync #(.CLOCKED_ASSERT(1'b1)) u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_async(ring_rst_n),
    .reset(ring_reset)
  );

  // Ring links, indexed by ring position: root, tiles 0, 1, 2, 3, 7, 6, 5, 4
  logic        ring_valid [PORTS+1];
  logic [35:0] ring_data [PORTS+1];

  ring_root u_ring_root (
    .clk(ring_clk),
    .reset(ring_reset),
    .ring_request_valid(ring_request_valid),
    .ring_request_ready(ring_request_ready),
    .ring_request_write(ring_request_write),
    .ring_request_port(ring_request_port),
    .ring_request_address(ring_request_address),
    .ring_request_data(ring_request_data),
    .ring_response_valid(ring_response_valid),
    .ring_response_error(ring_response_error),
    .ring_response_data(ring_response_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[PORTS]),
    .ring_in_data(ring_data[PORTS])
  );

  // Tie the spine scan outputs until the chains are stitched
  assign scan_out[PORTS*TILE_CHAINS +: SPINE_SCAN_CHAINS] = '0;

  // Connect port 0
  logic            tile0_rx_valid;
  logic            tile0_rx_ready;
  logic [RX_WIDTH-1:0] tile0_rx_beat;
  logic            tile0_tx_valid;
  logic            tile0_tx_ready;
  logic [TX_WIDTH-1:0] tile0_tx_beat;
  logic [127:0]    tile0_rx_data;
  logic            tile0_rx_sop;
  logic            tile0_rx_eop;
  logic [1:0]      tile0_rx_sop_dword;
  logic [1:0]      tile0_rx_eop_dword;
  logic            tile0_rx_error;
  logic [RX_WIDTH-1:0] tile0_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile0_rx_beat = {tile0_rx_data, tile0_rx_eop_dword, tile0_rx_sop_dword, tile0_rx_error, tile0_rx_eop, tile0_rx_sop};
  assign {port0_rx_tlp_data, port0_rx_tlp_eop_dword, port0_rx_tlp_sop_dword, port0_rx_tlp_error, port0_rx_tlp_eop, port0_rx_tlp_sop} = tile0_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station0 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile0_rx_valid),
    .in_ready(tile0_rx_ready),
    .in_data(tile0_rx_beat),
    .out_valid(port0_rx_tlp_valid),
    .out_ready(port0_rx_tlp_ready),
    .out_data(tile0_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station0 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port0_link_dl_up),
    .in_valid(port0_tx_tlp_valid),
    .in_ready(port0_tx_tlp_ready),
    .in_data({port0_tx_tlp_data, port0_tx_tlp_eop_dword, port0_tx_tlp_sop_dword, port0_tx_tlp_eop, port0_tx_tlp_sop}),
    .out_valid(tile0_tx_valid),
    .out_ready(tile0_tx_ready),
    .out_data(tile0_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile0_credit_release_valid;
  logic [1:0]  tile0_credit_release_class;
  logic [3:0]  tile0_credit_release_header;
  logic [7:0]  tile0_credit_release_data;
  logic        tile0_credit_rx_empty;
  logic [3:0]  tile0_link_state;
  logic        tile0_credit_tx_limit_valid;
  logic [1:0]  tile0_credit_tx_limit_class;
  logic [7:0]  tile0_credit_tx_limit_header;
  logic [11:0] tile0_credit_tx_limit_data;
  logic        tile0_credit_tx_limit_infinite_header;
  logic        tile0_credit_tx_limit_infinite_data;
  logic        tile0_link_dl_up;
  logic        tile0_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port0
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port0_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port0_credit_rx_empty && !port0_rx_tlp_valid;
        link_state <= port0_link_state;
        credit_tx_limit_valid <= tile0_credit_tx_limit_valid;
        link_dl_up <= tile0_link_dl_up;
        link_retrain <= tile0_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port0_credit_release_class;
      credit_release_header <= port0_credit_release_header;
      credit_release_data <= port0_credit_release_data;
      credit_tx_limit_class <= tile0_credit_tx_limit_class;
      credit_tx_limit_header <= tile0_credit_tx_limit_header;
      credit_tx_limit_data <= tile0_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile0_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile0_credit_tx_limit_infinite_data;
    end

    assign tile0_credit_release_valid = credit_release_valid;
    assign tile0_credit_release_class = credit_release_class;
    assign tile0_credit_release_header = credit_release_header;
    assign tile0_credit_release_data = credit_release_data;
    assign tile0_credit_rx_empty = credit_rx_empty;
    assign tile0_link_state = link_state;
    assign port0_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port0_credit_tx_limit_class = credit_tx_limit_class;
    assign port0_credit_tx_limit_header = credit_tx_limit_header;
    assign port0_credit_tx_limit_data = credit_tx_limit_data;
    assign port0_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port0_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port0_link_dl_up = link_dl_up;
    assign port0_link_retrain = link_retrain;
  end

  link_tile u_tile0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port0_lane0_rx_clk),
    .lane0_rx_data(port0_lane0_rx_data),
    .lane0_tx_data(port0_lane0_tx_data),
    .lane1_rx_clk(port0_lane1_rx_clk),
    .lane1_rx_data(port0_lane1_rx_data),
    .lane1_tx_data(port0_lane1_tx_data),
    .lane2_rx_clk(port0_lane2_rx_clk),
    .lane2_rx_data(port0_lane2_rx_data),
    .lane2_tx_data(port0_lane2_tx_data),
    .lane3_rx_clk(port0_lane3_rx_clk),
    .lane3_rx_data(port0_lane3_rx_data),
    .lane3_tx_data(port0_lane3_tx_data),
    .rx_rst_n(port0_rx_rst_n),
    .rx_tlp_valid(tile0_rx_valid),
    .rx_tlp_ready(tile0_rx_ready),
    .rx_tlp_data(tile0_rx_data),
    .rx_tlp_sop(tile0_rx_sop),
    .rx_tlp_eop(tile0_rx_eop),
    .rx_tlp_sop_dword(tile0_rx_sop_dword),
    .rx_tlp_eop_dword(tile0_rx_eop_dword),
    .rx_tlp_error(tile0_rx_error),
    .tx_tlp_valid(tile0_tx_valid),
    .tx_tlp_ready(tile0_tx_ready),
    .tx_tlp_data(tile0_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile0_tx_beat[0]),
    .tx_tlp_eop(tile0_tx_beat[1]),
    .tx_tlp_sop_dword(tile0_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile0_tx_beat[5:4]),
    .credit_release_valid(tile0_credit_release_valid),
    .credit_release_class(tile0_credit_release_class),
    .credit_release_header(tile0_credit_release_header),
    .credit_release_data(tile0_credit_release_data),
    .credit_rx_empty(tile0_credit_rx_empty),
    .link_state(tile0_link_state),
    .credit_tx_limit_valid(tile0_credit_tx_limit_valid),
    .credit_tx_limit_class(tile0_credit_tx_limit_class),
    .credit_tx_limit_header(tile0_credit_tx_limit_header),
    .credit_tx_limit_data(tile0_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile0_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile0_credit_tx_limit_infinite_data),
    .link_dl_up(tile0_link_dl_up),
    .link_retrain(tile0_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 1
  logic            tile1_rx_valid;
  logic            tile1_rx_ready;
  logic [RX_WIDTH-1:0] tile1_rx_beat;
  logic            tile1_tx_valid;
  logic            tile1_tx_ready;
  logic [TX_WIDTH-1:0] tile1_tx_beat;
  logic [127:0]    tile1_rx_data;
  logic            tile1_rx_sop;
  logic            tile1_rx_eop;
  logic [1:0]      tile1_rx_sop_dword;
  logic [1:0]      tile1_rx_eop_dword;
  logic            tile1_rx_error;
  logic [RX_WIDTH-1:0] tile1_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile1_rx_beat = {tile1_rx_data, tile1_rx_eop_dword, tile1_rx_sop_dword, tile1_rx_error, tile1_rx_eop, tile1_rx_sop};
  assign {port1_rx_tlp_data, port1_rx_tlp_eop_dword, port1_rx_tlp_sop_dword, port1_rx_tlp_error, port1_rx_tlp_eop, port1_rx_tlp_sop} = tile1_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station1 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile1_rx_valid),
    .in_ready(tile1_rx_ready),
    .in_data(tile1_rx_beat),
    .out_valid(port1_rx_tlp_valid),
    .out_ready(port1_rx_tlp_ready),
    .out_data(tile1_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station1 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port1_link_dl_up),
    .in_valid(port1_tx_tlp_valid),
    .in_ready(port1_tx_tlp_ready),
    .in_data({port1_tx_tlp_data, port1_tx_tlp_eop_dword, port1_tx_tlp_sop_dword, port1_tx_tlp_eop, port1_tx_tlp_sop}),
    .out_valid(tile1_tx_valid),
    .out_ready(tile1_tx_ready),
    .out_data(tile1_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile1_credit_release_valid;
  logic [1:0]  tile1_credit_release_class;
  logic [3:0]  tile1_credit_release_header;
  logic [7:0]  tile1_credit_release_data;
  logic        tile1_credit_rx_empty;
  logic [3:0]  tile1_link_state;
  logic        tile1_credit_tx_limit_valid;
  logic [1:0]  tile1_credit_tx_limit_class;
  logic [7:0]  tile1_credit_tx_limit_header;
  logic [11:0] tile1_credit_tx_limit_data;
  logic        tile1_credit_tx_limit_infinite_header;
  logic        tile1_credit_tx_limit_infinite_data;
  logic        tile1_link_dl_up;
  logic        tile1_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port1
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port1_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port1_credit_rx_empty && !port1_rx_tlp_valid;
        link_state <= port1_link_state;
        credit_tx_limit_valid <= tile1_credit_tx_limit_valid;
        link_dl_up <= tile1_link_dl_up;
        link_retrain <= tile1_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port1_credit_release_class;
      credit_release_header <= port1_credit_release_header;
      credit_release_data <= port1_credit_release_data;
      credit_tx_limit_class <= tile1_credit_tx_limit_class;
      credit_tx_limit_header <= tile1_credit_tx_limit_header;
      credit_tx_limit_data <= tile1_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile1_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile1_credit_tx_limit_infinite_data;
    end

    assign tile1_credit_release_valid = credit_release_valid;
    assign tile1_credit_release_class = credit_release_class;
    assign tile1_credit_release_header = credit_release_header;
    assign tile1_credit_release_data = credit_release_data;
    assign tile1_credit_rx_empty = credit_rx_empty;
    assign tile1_link_state = link_state;
    assign port1_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port1_credit_tx_limit_class = credit_tx_limit_class;
    assign port1_credit_tx_limit_header = credit_tx_limit_header;
    assign port1_credit_tx_limit_data = credit_tx_limit_data;
    assign port1_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port1_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port1_link_dl_up = link_dl_up;
    assign port1_link_retrain = link_retrain;
  end

  link_tile u_tile1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port1_lane0_rx_clk),
    .lane0_rx_data(port1_lane0_rx_data),
    .lane0_tx_data(port1_lane0_tx_data),
    .lane1_rx_clk(port1_lane1_rx_clk),
    .lane1_rx_data(port1_lane1_rx_data),
    .lane1_tx_data(port1_lane1_tx_data),
    .lane2_rx_clk(port1_lane2_rx_clk),
    .lane2_rx_data(port1_lane2_rx_data),
    .lane2_tx_data(port1_lane2_tx_data),
    .lane3_rx_clk(port1_lane3_rx_clk),
    .lane3_rx_data(port1_lane3_rx_data),
    .lane3_tx_data(port1_lane3_tx_data),
    .rx_rst_n(port1_rx_rst_n),
    .rx_tlp_valid(tile1_rx_valid),
    .rx_tlp_ready(tile1_rx_ready),
    .rx_tlp_data(tile1_rx_data),
    .rx_tlp_sop(tile1_rx_sop),
    .rx_tlp_eop(tile1_rx_eop),
    .rx_tlp_sop_dword(tile1_rx_sop_dword),
    .rx_tlp_eop_dword(tile1_rx_eop_dword),
    .rx_tlp_error(tile1_rx_error),
    .tx_tlp_valid(tile1_tx_valid),
    .tx_tlp_ready(tile1_tx_ready),
    .tx_tlp_data(tile1_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile1_tx_beat[0]),
    .tx_tlp_eop(tile1_tx_beat[1]),
    .tx_tlp_sop_dword(tile1_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile1_tx_beat[5:4]),
    .credit_release_valid(tile1_credit_release_valid),
    .credit_release_class(tile1_credit_release_class),
    .credit_release_header(tile1_credit_release_header),
    .credit_release_data(tile1_credit_release_data),
    .credit_rx_empty(tile1_credit_rx_empty),
    .link_state(tile1_link_state),
    .credit_tx_limit_valid(tile1_credit_tx_limit_valid),
    .credit_tx_limit_class(tile1_credit_tx_limit_class),
    .credit_tx_limit_header(tile1_credit_tx_limit_header),
    .credit_tx_limit_data(tile1_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile1_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile1_credit_tx_limit_infinite_data),
    .link_dl_up(tile1_link_dl_up),
    .link_retrain(tile1_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 2
  logic            tile2_rx_valid;
  logic            tile2_rx_ready;
  logic [RX_WIDTH-1:0] tile2_rx_beat;
  logic            tile2_tx_valid;
  logic            tile2_tx_ready;
  logic [TX_WIDTH-1:0] tile2_tx_beat;
  logic [127:0]    tile2_rx_data;
  logic            tile2_rx_sop;
  logic            tile2_rx_eop;
  logic [1:0]      tile2_rx_sop_dword;
  logic [1:0]      tile2_rx_eop_dword;
  logic            tile2_rx_error;
  logic [RX_WIDTH-1:0] tile2_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile2_rx_beat = {tile2_rx_data, tile2_rx_eop_dword, tile2_rx_sop_dword, tile2_rx_error, tile2_rx_eop, tile2_rx_sop};
  assign {port2_rx_tlp_data, port2_rx_tlp_eop_dword, port2_rx_tlp_sop_dword, port2_rx_tlp_error, port2_rx_tlp_eop, port2_rx_tlp_sop} = tile2_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station2 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile2_rx_valid),
    .in_ready(tile2_rx_ready),
    .in_data(tile2_rx_beat),
    .out_valid(port2_rx_tlp_valid),
    .out_ready(port2_rx_tlp_ready),
    .out_data(tile2_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station2 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port2_link_dl_up),
    .in_valid(port2_tx_tlp_valid),
    .in_ready(port2_tx_tlp_ready),
    .in_data({port2_tx_tlp_data, port2_tx_tlp_eop_dword, port2_tx_tlp_sop_dword, port2_tx_tlp_eop, port2_tx_tlp_sop}),
    .out_valid(tile2_tx_valid),
    .out_ready(tile2_tx_ready),
    .out_data(tile2_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile2_credit_release_valid;
  logic [1:0]  tile2_credit_release_class;
  logic [3:0]  tile2_credit_release_header;
  logic [7:0]  tile2_credit_release_data;
  logic        tile2_credit_rx_empty;
  logic [3:0]  tile2_link_state;
  logic        tile2_credit_tx_limit_valid;
  logic [1:0]  tile2_credit_tx_limit_class;
  logic [7:0]  tile2_credit_tx_limit_header;
  logic [11:0] tile2_credit_tx_limit_data;
  logic        tile2_credit_tx_limit_infinite_header;
  logic        tile2_credit_tx_limit_infinite_data;
  logic        tile2_link_dl_up;
  logic        tile2_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port2
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port2_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port2_credit_rx_empty && !port2_rx_tlp_valid;
        link_state <= port2_link_state;
        credit_tx_limit_valid <= tile2_credit_tx_limit_valid;
        link_dl_up <= tile2_link_dl_up;
        link_retrain <= tile2_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port2_credit_release_class;
      credit_release_header <= port2_credit_release_header;
      credit_release_data <= port2_credit_release_data;
      credit_tx_limit_class <= tile2_credit_tx_limit_class;
      credit_tx_limit_header <= tile2_credit_tx_limit_header;
      credit_tx_limit_data <= tile2_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile2_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile2_credit_tx_limit_infinite_data;
    end

    assign tile2_credit_release_valid = credit_release_valid;
    assign tile2_credit_release_class = credit_release_class;
    assign tile2_credit_release_header = credit_release_header;
    assign tile2_credit_release_data = credit_release_data;
    assign tile2_credit_rx_empty = credit_rx_empty;
    assign tile2_link_state = link_state;
    assign port2_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port2_credit_tx_limit_class = credit_tx_limit_class;
    assign port2_credit_tx_limit_header = credit_tx_limit_header;
    assign port2_credit_tx_limit_data = credit_tx_limit_data;
    assign port2_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port2_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port2_link_dl_up = link_dl_up;
    assign port2_link_retrain = link_retrain;
  end

  link_tile u_tile2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port2_lane0_rx_clk),
    .lane0_rx_data(port2_lane0_rx_data),
    .lane0_tx_data(port2_lane0_tx_data),
    .lane1_rx_clk(port2_lane1_rx_clk),
    .lane1_rx_data(port2_lane1_rx_data),
    .lane1_tx_data(port2_lane1_tx_data),
    .lane2_rx_clk(port2_lane2_rx_clk),
    .lane2_rx_data(port2_lane2_rx_data),
    .lane2_tx_data(port2_lane2_tx_data),
    .lane3_rx_clk(port2_lane3_rx_clk),
    .lane3_rx_data(port2_lane3_rx_data),
    .lane3_tx_data(port2_lane3_tx_data),
    .rx_rst_n(port2_rx_rst_n),
    .rx_tlp_valid(tile2_rx_valid),
    .rx_tlp_ready(tile2_rx_ready),
    .rx_tlp_data(tile2_rx_data),
    .rx_tlp_sop(tile2_rx_sop),
    .rx_tlp_eop(tile2_rx_eop),
    .rx_tlp_sop_dword(tile2_rx_sop_dword),
    .rx_tlp_eop_dword(tile2_rx_eop_dword),
    .rx_tlp_error(tile2_rx_error),
    .tx_tlp_valid(tile2_tx_valid),
    .tx_tlp_ready(tile2_tx_ready),
    .tx_tlp_data(tile2_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile2_tx_beat[0]),
    .tx_tlp_eop(tile2_tx_beat[1]),
    .tx_tlp_sop_dword(tile2_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile2_tx_beat[5:4]),
    .credit_release_valid(tile2_credit_release_valid),
    .credit_release_class(tile2_credit_release_class),
    .credit_release_header(tile2_credit_release_header),
    .credit_release_data(tile2_credit_release_data),
    .credit_rx_empty(tile2_credit_rx_empty),
    .link_state(tile2_link_state),
    .credit_tx_limit_valid(tile2_credit_tx_limit_valid),
    .credit_tx_limit_class(tile2_credit_tx_limit_class),
    .credit_tx_limit_header(tile2_credit_tx_limit_header),
    .credit_tx_limit_data(tile2_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile2_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile2_credit_tx_limit_infinite_data),
    .link_dl_up(tile2_link_dl_up),
    .link_retrain(tile2_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 3
  logic            tile3_rx_valid;
  logic            tile3_rx_ready;
  logic [RX_WIDTH-1:0] tile3_rx_beat;
  logic            tile3_tx_valid;
  logic            tile3_tx_ready;
  logic [TX_WIDTH-1:0] tile3_tx_beat;
  logic [127:0]    tile3_rx_data;
  logic            tile3_rx_sop;
  logic            tile3_rx_eop;
  logic [1:0]      tile3_rx_sop_dword;
  logic [1:0]      tile3_rx_eop_dword;
  logic            tile3_rx_error;
  logic [RX_WIDTH-1:0] tile3_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile3_rx_beat = {tile3_rx_data, tile3_rx_eop_dword, tile3_rx_sop_dword, tile3_rx_error, tile3_rx_eop, tile3_rx_sop};
  assign {port3_rx_tlp_data, port3_rx_tlp_eop_dword, port3_rx_tlp_sop_dword, port3_rx_tlp_error, port3_rx_tlp_eop, port3_rx_tlp_sop} = tile3_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station3 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile3_rx_valid),
    .in_ready(tile3_rx_ready),
    .in_data(tile3_rx_beat),
    .out_valid(port3_rx_tlp_valid),
    .out_ready(port3_rx_tlp_ready),
    .out_data(tile3_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station3 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port3_link_dl_up),
    .in_valid(port3_tx_tlp_valid),
    .in_ready(port3_tx_tlp_ready),
    .in_data({port3_tx_tlp_data, port3_tx_tlp_eop_dword, port3_tx_tlp_sop_dword, port3_tx_tlp_eop, port3_tx_tlp_sop}),
    .out_valid(tile3_tx_valid),
    .out_ready(tile3_tx_ready),
    .out_data(tile3_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile3_credit_release_valid;
  logic [1:0]  tile3_credit_release_class;
  logic [3:0]  tile3_credit_release_header;
  logic [7:0]  tile3_credit_release_data;
  logic        tile3_credit_rx_empty;
  logic [3:0]  tile3_link_state;
  logic        tile3_credit_tx_limit_valid;
  logic [1:0]  tile3_credit_tx_limit_class;
  logic [7:0]  tile3_credit_tx_limit_header;
  logic [11:0] tile3_credit_tx_limit_data;
  logic        tile3_credit_tx_limit_infinite_header;
  logic        tile3_credit_tx_limit_infinite_data;
  logic        tile3_link_dl_up;
  logic        tile3_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port3
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port3_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port3_credit_rx_empty && !port3_rx_tlp_valid;
        link_state <= port3_link_state;
        credit_tx_limit_valid <= tile3_credit_tx_limit_valid;
        link_dl_up <= tile3_link_dl_up;
        link_retrain <= tile3_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port3_credit_release_class;
      credit_release_header <= port3_credit_release_header;
      credit_release_data <= port3_credit_release_data;
      credit_tx_limit_class <= tile3_credit_tx_limit_class;
      credit_tx_limit_header <= tile3_credit_tx_limit_header;
      credit_tx_limit_data <= tile3_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile3_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile3_credit_tx_limit_infinite_data;
    end

    assign tile3_credit_release_valid = credit_release_valid;
    assign tile3_credit_release_class = credit_release_class;
    assign tile3_credit_release_header = credit_release_header;
    assign tile3_credit_release_data = credit_release_data;
    assign tile3_credit_rx_empty = credit_rx_empty;
    assign tile3_link_state = link_state;
    assign port3_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port3_credit_tx_limit_class = credit_tx_limit_class;
    assign port3_credit_tx_limit_header = credit_tx_limit_header;
    assign port3_credit_tx_limit_data = credit_tx_limit_data;
    assign port3_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port3_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port3_link_dl_up = link_dl_up;
    assign port3_link_retrain = link_retrain;
  end

  link_tile u_tile3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port3_lane0_rx_clk),
    .lane0_rx_data(port3_lane0_rx_data),
    .lane0_tx_data(port3_lane0_tx_data),
    .lane1_rx_clk(port3_lane1_rx_clk),
    .lane1_rx_data(port3_lane1_rx_data),
    .lane1_tx_data(port3_lane1_tx_data),
    .lane2_rx_clk(port3_lane2_rx_clk),
    .lane2_rx_data(port3_lane2_rx_data),
    .lane2_tx_data(port3_lane2_tx_data),
    .lane3_rx_clk(port3_lane3_rx_clk),
    .lane3_rx_data(port3_lane3_rx_data),
    .lane3_tx_data(port3_lane3_tx_data),
    .rx_rst_n(port3_rx_rst_n),
    .rx_tlp_valid(tile3_rx_valid),
    .rx_tlp_ready(tile3_rx_ready),
    .rx_tlp_data(tile3_rx_data),
    .rx_tlp_sop(tile3_rx_sop),
    .rx_tlp_eop(tile3_rx_eop),
    .rx_tlp_sop_dword(tile3_rx_sop_dword),
    .rx_tlp_eop_dword(tile3_rx_eop_dword),
    .rx_tlp_error(tile3_rx_error),
    .tx_tlp_valid(tile3_tx_valid),
    .tx_tlp_ready(tile3_tx_ready),
    .tx_tlp_data(tile3_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile3_tx_beat[0]),
    .tx_tlp_eop(tile3_tx_beat[1]),
    .tx_tlp_sop_dword(tile3_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile3_tx_beat[5:4]),
    .credit_release_valid(tile3_credit_release_valid),
    .credit_release_class(tile3_credit_release_class),
    .credit_release_header(tile3_credit_release_header),
    .credit_release_data(tile3_credit_release_data),
    .credit_rx_empty(tile3_credit_rx_empty),
    .link_state(tile3_link_state),
    .credit_tx_limit_valid(tile3_credit_tx_limit_valid),
    .credit_tx_limit_class(tile3_credit_tx_limit_class),
    .credit_tx_limit_header(tile3_credit_tx_limit_header),
    .credit_tx_limit_data(tile3_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile3_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile3_credit_tx_limit_infinite_data),
    .link_dl_up(tile3_link_dl_up),
    .link_retrain(tile3_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 4
  logic            tile4_rx_valid;
  logic            tile4_rx_ready;
  logic [RX_WIDTH-1:0] tile4_rx_beat;
  logic            tile4_tx_valid;
  logic            tile4_tx_ready;
  logic [TX_WIDTH-1:0] tile4_tx_beat;
  logic [127:0]    tile4_rx_data;
  logic            tile4_rx_sop;
  logic            tile4_rx_eop;
  logic [1:0]      tile4_rx_sop_dword;
  logic [1:0]      tile4_rx_eop_dword;
  logic            tile4_rx_error;
  logic [RX_WIDTH-1:0] tile4_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile4_rx_beat = {tile4_rx_data, tile4_rx_eop_dword, tile4_rx_sop_dword, tile4_rx_error, tile4_rx_eop, tile4_rx_sop};
  assign {port4_rx_tlp_data, port4_rx_tlp_eop_dword, port4_rx_tlp_sop_dword, port4_rx_tlp_error, port4_rx_tlp_eop, port4_rx_tlp_sop} = tile4_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station4 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile4_rx_valid),
    .in_ready(tile4_rx_ready),
    .in_data(tile4_rx_beat),
    .out_valid(port4_rx_tlp_valid),
    .out_ready(port4_rx_tlp_ready),
    .out_data(tile4_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station4 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port4_link_dl_up),
    .in_valid(port4_tx_tlp_valid),
    .in_ready(port4_tx_tlp_ready),
    .in_data({port4_tx_tlp_data, port4_tx_tlp_eop_dword, port4_tx_tlp_sop_dword, port4_tx_tlp_eop, port4_tx_tlp_sop}),
    .out_valid(tile4_tx_valid),
    .out_ready(tile4_tx_ready),
    .out_data(tile4_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile4_credit_release_valid;
  logic [1:0]  tile4_credit_release_class;
  logic [3:0]  tile4_credit_release_header;
  logic [7:0]  tile4_credit_release_data;
  logic        tile4_credit_rx_empty;
  logic [3:0]  tile4_link_state;
  logic        tile4_credit_tx_limit_valid;
  logic [1:0]  tile4_credit_tx_limit_class;
  logic [7:0]  tile4_credit_tx_limit_header;
  logic [11:0] tile4_credit_tx_limit_data;
  logic        tile4_credit_tx_limit_infinite_header;
  logic        tile4_credit_tx_limit_infinite_data;
  logic        tile4_link_dl_up;
  logic        tile4_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port4
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port4_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port4_credit_rx_empty && !port4_rx_tlp_valid;
        link_state <= port4_link_state;
        credit_tx_limit_valid <= tile4_credit_tx_limit_valid;
        link_dl_up <= tile4_link_dl_up;
        link_retrain <= tile4_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port4_credit_release_class;
      credit_release_header <= port4_credit_release_header;
      credit_release_data <= port4_credit_release_data;
      credit_tx_limit_class <= tile4_credit_tx_limit_class;
      credit_tx_limit_header <= tile4_credit_tx_limit_header;
      credit_tx_limit_data <= tile4_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile4_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile4_credit_tx_limit_infinite_data;
    end

    assign tile4_credit_release_valid = credit_release_valid;
    assign tile4_credit_release_class = credit_release_class;
    assign tile4_credit_release_header = credit_release_header;
    assign tile4_credit_release_data = credit_release_data;
    assign tile4_credit_rx_empty = credit_rx_empty;
    assign tile4_link_state = link_state;
    assign port4_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port4_credit_tx_limit_class = credit_tx_limit_class;
    assign port4_credit_tx_limit_header = credit_tx_limit_header;
    assign port4_credit_tx_limit_data = credit_tx_limit_data;
    assign port4_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port4_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port4_link_dl_up = link_dl_up;
    assign port4_link_retrain = link_retrain;
  end

  link_tile u_tile4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port4_lane0_rx_clk),
    .lane0_rx_data(port4_lane0_rx_data),
    .lane0_tx_data(port4_lane0_tx_data),
    .lane1_rx_clk(port4_lane1_rx_clk),
    .lane1_rx_data(port4_lane1_rx_data),
    .lane1_tx_data(port4_lane1_tx_data),
    .lane2_rx_clk(port4_lane2_rx_clk),
    .lane2_rx_data(port4_lane2_rx_data),
    .lane2_tx_data(port4_lane2_tx_data),
    .lane3_rx_clk(port4_lane3_rx_clk),
    .lane3_rx_data(port4_lane3_rx_data),
    .lane3_tx_data(port4_lane3_tx_data),
    .rx_rst_n(port4_rx_rst_n),
    .rx_tlp_valid(tile4_rx_valid),
    .rx_tlp_ready(tile4_rx_ready),
    .rx_tlp_data(tile4_rx_data),
    .rx_tlp_sop(tile4_rx_sop),
    .rx_tlp_eop(tile4_rx_eop),
    .rx_tlp_sop_dword(tile4_rx_sop_dword),
    .rx_tlp_eop_dword(tile4_rx_eop_dword),
    .rx_tlp_error(tile4_rx_error),
    .tx_tlp_valid(tile4_tx_valid),
    .tx_tlp_ready(tile4_tx_ready),
    .tx_tlp_data(tile4_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile4_tx_beat[0]),
    .tx_tlp_eop(tile4_tx_beat[1]),
    .tx_tlp_sop_dword(tile4_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile4_tx_beat[5:4]),
    .credit_release_valid(tile4_credit_release_valid),
    .credit_release_class(tile4_credit_release_class),
    .credit_release_header(tile4_credit_release_header),
    .credit_release_data(tile4_credit_release_data),
    .credit_rx_empty(tile4_credit_rx_empty),
    .link_state(tile4_link_state),
    .credit_tx_limit_valid(tile4_credit_tx_limit_valid),
    .credit_tx_limit_class(tile4_credit_tx_limit_class),
    .credit_tx_limit_header(tile4_credit_tx_limit_header),
    .credit_tx_limit_data(tile4_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile4_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile4_credit_tx_limit_infinite_data),
    .link_dl_up(tile4_link_dl_up),
    .link_retrain(tile4_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 5
  logic            tile5_rx_valid;
  logic            tile5_rx_ready;
  logic [RX_WIDTH-1:0] tile5_rx_beat;
  logic            tile5_tx_valid;
  logic            tile5_tx_ready;
  logic [TX_WIDTH-1:0] tile5_tx_beat;
  logic [127:0]    tile5_rx_data;
  logic            tile5_rx_sop;
  logic            tile5_rx_eop;
  logic [1:0]      tile5_rx_sop_dword;
  logic [1:0]      tile5_rx_eop_dword;
  logic            tile5_rx_error;
  logic [RX_WIDTH-1:0] tile5_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile5_rx_beat = {tile5_rx_data, tile5_rx_eop_dword, tile5_rx_sop_dword, tile5_rx_error, tile5_rx_eop, tile5_rx_sop};
  assign {port5_rx_tlp_data, port5_rx_tlp_eop_dword, port5_rx_tlp_sop_dword, port5_rx_tlp_error, port5_rx_tlp_eop, port5_rx_tlp_sop} = tile5_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station5 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile5_rx_valid),
    .in_ready(tile5_rx_ready),
    .in_data(tile5_rx_beat),
    .out_valid(port5_rx_tlp_valid),
    .out_ready(port5_rx_tlp_ready),
    .out_data(tile5_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station5 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port5_link_dl_up),
    .in_valid(port5_tx_tlp_valid),
    .in_ready(port5_tx_tlp_ready),
    .in_data({port5_tx_tlp_data, port5_tx_tlp_eop_dword, port5_tx_tlp_sop_dword, port5_tx_tlp_eop, port5_tx_tlp_sop}),
    .out_valid(tile5_tx_valid),
    .out_ready(tile5_tx_ready),
    .out_data(tile5_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile5_credit_release_valid;
  logic [1:0]  tile5_credit_release_class;
  logic [3:0]  tile5_credit_release_header;
  logic [7:0]  tile5_credit_release_data;
  logic        tile5_credit_rx_empty;
  logic [3:0]  tile5_link_state;
  logic        tile5_credit_tx_limit_valid;
  logic [1:0]  tile5_credit_tx_limit_class;
  logic [7:0]  tile5_credit_tx_limit_header;
  logic [11:0] tile5_credit_tx_limit_data;
  logic        tile5_credit_tx_limit_infinite_header;
  logic        tile5_credit_tx_limit_infinite_data;
  logic        tile5_link_dl_up;
  logic        tile5_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port5
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port5_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port5_credit_rx_empty && !port5_rx_tlp_valid;
        link_state <= port5_link_state;
        credit_tx_limit_valid <= tile5_credit_tx_limit_valid;
        link_dl_up <= tile5_link_dl_up;
        link_retrain <= tile5_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port5_credit_release_class;
      credit_release_header <= port5_credit_release_header;
      credit_release_data <= port5_credit_release_data;
      credit_tx_limit_class <= tile5_credit_tx_limit_class;
      credit_tx_limit_header <= tile5_credit_tx_limit_header;
      credit_tx_limit_data <= tile5_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile5_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile5_credit_tx_limit_infinite_data;
    end

    assign tile5_credit_release_valid = credit_release_valid;
    assign tile5_credit_release_class = credit_release_class;
    assign tile5_credit_release_header = credit_release_header;
    assign tile5_credit_release_data = credit_release_data;
    assign tile5_credit_rx_empty = credit_rx_empty;
    assign tile5_link_state = link_state;
    assign port5_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port5_credit_tx_limit_class = credit_tx_limit_class;
    assign port5_credit_tx_limit_header = credit_tx_limit_header;
    assign port5_credit_tx_limit_data = credit_tx_limit_data;
    assign port5_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port5_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port5_link_dl_up = link_dl_up;
    assign port5_link_retrain = link_retrain;
  end

  link_tile u_tile5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port5_lane0_rx_clk),
    .lane0_rx_data(port5_lane0_rx_data),
    .lane0_tx_data(port5_lane0_tx_data),
    .lane1_rx_clk(port5_lane1_rx_clk),
    .lane1_rx_data(port5_lane1_rx_data),
    .lane1_tx_data(port5_lane1_tx_data),
    .lane2_rx_clk(port5_lane2_rx_clk),
    .lane2_rx_data(port5_lane2_rx_data),
    .lane2_tx_data(port5_lane2_tx_data),
    .lane3_rx_clk(port5_lane3_rx_clk),
    .lane3_rx_data(port5_lane3_rx_data),
    .lane3_tx_data(port5_lane3_tx_data),
    .rx_rst_n(port5_rx_rst_n),
    .rx_tlp_valid(tile5_rx_valid),
    .rx_tlp_ready(tile5_rx_ready),
    .rx_tlp_data(tile5_rx_data),
    .rx_tlp_sop(tile5_rx_sop),
    .rx_tlp_eop(tile5_rx_eop),
    .rx_tlp_sop_dword(tile5_rx_sop_dword),
    .rx_tlp_eop_dword(tile5_rx_eop_dword),
    .rx_tlp_error(tile5_rx_error),
    .tx_tlp_valid(tile5_tx_valid),
    .tx_tlp_ready(tile5_tx_ready),
    .tx_tlp_data(tile5_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile5_tx_beat[0]),
    .tx_tlp_eop(tile5_tx_beat[1]),
    .tx_tlp_sop_dword(tile5_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile5_tx_beat[5:4]),
    .credit_release_valid(tile5_credit_release_valid),
    .credit_release_class(tile5_credit_release_class),
    .credit_release_header(tile5_credit_release_header),
    .credit_release_data(tile5_credit_release_data),
    .credit_rx_empty(tile5_credit_rx_empty),
    .link_state(tile5_link_state),
    .credit_tx_limit_valid(tile5_credit_tx_limit_valid),
    .credit_tx_limit_class(tile5_credit_tx_limit_class),
    .credit_tx_limit_header(tile5_credit_tx_limit_header),
    .credit_tx_limit_data(tile5_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile5_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile5_credit_tx_limit_infinite_data),
    .link_dl_up(tile5_link_dl_up),
    .link_retrain(tile5_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 6
  logic            tile6_rx_valid;
  logic            tile6_rx_ready;
  logic [RX_WIDTH-1:0] tile6_rx_beat;
  logic            tile6_tx_valid;
  logic            tile6_tx_ready;
  logic [TX_WIDTH-1:0] tile6_tx_beat;
  logic [127:0]    tile6_rx_data;
  logic            tile6_rx_sop;
  logic            tile6_rx_eop;
  logic [1:0]      tile6_rx_sop_dword;
  logic [1:0]      tile6_rx_eop_dword;
  logic            tile6_rx_error;
  logic [RX_WIDTH-1:0] tile6_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile6_rx_beat = {tile6_rx_data, tile6_rx_eop_dword, tile6_rx_sop_dword, tile6_rx_error, tile6_rx_eop, tile6_rx_sop};
  assign {port6_rx_tlp_data, port6_rx_tlp_eop_dword, port6_rx_tlp_sop_dword, port6_rx_tlp_error, port6_rx_tlp_eop, port6_rx_tlp_sop} = tile6_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station6 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile6_rx_valid),
    .in_ready(tile6_rx_ready),
    .in_data(tile6_rx_beat),
    .out_valid(port6_rx_tlp_valid),
    .out_ready(port6_rx_tlp_ready),
    .out_data(tile6_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station6 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port6_link_dl_up),
    .in_valid(port6_tx_tlp_valid),
    .in_ready(port6_tx_tlp_ready),
    .in_data({port6_tx_tlp_data, port6_tx_tlp_eop_dword, port6_tx_tlp_sop_dword, port6_tx_tlp_eop, port6_tx_tlp_sop}),
    .out_valid(tile6_tx_valid),
    .out_ready(tile6_tx_ready),
    .out_data(tile6_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile6_credit_release_valid;
  logic [1:0]  tile6_credit_release_class;
  logic [3:0]  tile6_credit_release_header;
  logic [7:0]  tile6_credit_release_data;
  logic        tile6_credit_rx_empty;
  logic [3:0]  tile6_link_state;
  logic        tile6_credit_tx_limit_valid;
  logic [1:0]  tile6_credit_tx_limit_class;
  logic [7:0]  tile6_credit_tx_limit_header;
  logic [11:0] tile6_credit_tx_limit_data;
  logic        tile6_credit_tx_limit_infinite_header;
  logic        tile6_credit_tx_limit_infinite_data;
  logic        tile6_link_dl_up;
  logic        tile6_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port6
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port6_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port6_credit_rx_empty && !port6_rx_tlp_valid;
        link_state <= port6_link_state;
        credit_tx_limit_valid <= tile6_credit_tx_limit_valid;
        link_dl_up <= tile6_link_dl_up;
        link_retrain <= tile6_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port6_credit_release_class;
      credit_release_header <= port6_credit_release_header;
      credit_release_data <= port6_credit_release_data;
      credit_tx_limit_class <= tile6_credit_tx_limit_class;
      credit_tx_limit_header <= tile6_credit_tx_limit_header;
      credit_tx_limit_data <= tile6_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile6_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile6_credit_tx_limit_infinite_data;
    end

    assign tile6_credit_release_valid = credit_release_valid;
    assign tile6_credit_release_class = credit_release_class;
    assign tile6_credit_release_header = credit_release_header;
    assign tile6_credit_release_data = credit_release_data;
    assign tile6_credit_rx_empty = credit_rx_empty;
    assign tile6_link_state = link_state;
    assign port6_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port6_credit_tx_limit_class = credit_tx_limit_class;
    assign port6_credit_tx_limit_header = credit_tx_limit_header;
    assign port6_credit_tx_limit_data = credit_tx_limit_data;
    assign port6_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port6_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port6_link_dl_up = link_dl_up;
    assign port6_link_retrain = link_retrain;
  end

  link_tile u_tile6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port6_lane0_rx_clk),
    .lane0_rx_data(port6_lane0_rx_data),
    .lane0_tx_data(port6_lane0_tx_data),
    .lane1_rx_clk(port6_lane1_rx_clk),
    .lane1_rx_data(port6_lane1_rx_data),
    .lane1_tx_data(port6_lane1_tx_data),
    .lane2_rx_clk(port6_lane2_rx_clk),
    .lane2_rx_data(port6_lane2_rx_data),
    .lane2_tx_data(port6_lane2_tx_data),
    .lane3_rx_clk(port6_lane3_rx_clk),
    .lane3_rx_data(port6_lane3_rx_data),
    .lane3_tx_data(port6_lane3_tx_data),
    .rx_rst_n(port6_rx_rst_n),
    .rx_tlp_valid(tile6_rx_valid),
    .rx_tlp_ready(tile6_rx_ready),
    .rx_tlp_data(tile6_rx_data),
    .rx_tlp_sop(tile6_rx_sop),
    .rx_tlp_eop(tile6_rx_eop),
    .rx_tlp_sop_dword(tile6_rx_sop_dword),
    .rx_tlp_eop_dword(tile6_rx_eop_dword),
    .rx_tlp_error(tile6_rx_error),
    .tx_tlp_valid(tile6_tx_valid),
    .tx_tlp_ready(tile6_tx_ready),
    .tx_tlp_data(tile6_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile6_tx_beat[0]),
    .tx_tlp_eop(tile6_tx_beat[1]),
    .tx_tlp_sop_dword(tile6_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile6_tx_beat[5:4]),
    .credit_release_valid(tile6_credit_release_valid),
    .credit_release_class(tile6_credit_release_class),
    .credit_release_header(tile6_credit_release_header),
    .credit_release_data(tile6_credit_release_data),
    .credit_rx_empty(tile6_credit_rx_empty),
    .link_state(tile6_link_state),
    .credit_tx_limit_valid(tile6_credit_tx_limit_valid),
    .credit_tx_limit_class(tile6_credit_tx_limit_class),
    .credit_tx_limit_header(tile6_credit_tx_limit_header),
    .credit_tx_limit_data(tile6_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile6_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile6_credit_tx_limit_infinite_data),
    .link_dl_up(tile6_link_dl_up),
    .link_retrain(tile6_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  // Connect port 7
  logic            tile7_rx_valid;
  logic            tile7_rx_ready;
  logic [RX_WIDTH-1:0] tile7_rx_beat;
  logic            tile7_tx_valid;
  logic            tile7_tx_ready;
  logic [TX_WIDTH-1:0] tile7_tx_beat;
  logic [127:0]    tile7_rx_data;
  logic            tile7_rx_sop;
  logic            tile7_rx_eop;
  logic [1:0]      tile7_rx_sop_dword;
  logic [1:0]      tile7_rx_eop_dword;
  logic            tile7_rx_error;
  logic [RX_WIDTH-1:0] tile7_rx_station_data;

  // Pack the buses for the relay stations, frame markers in the low bits
  assign tile7_rx_beat = {tile7_rx_data, tile7_rx_eop_dword, tile7_rx_sop_dword, tile7_rx_error, tile7_rx_eop, tile7_rx_sop};
  assign {port7_rx_tlp_data, port7_rx_tlp_eop_dword, port7_rx_tlp_sop_dword, port7_rx_tlp_error, port7_rx_tlp_eop, port7_rx_tlp_sop} = tile7_rx_station_data;

  relay_station #(.WIDTH(RX_WIDTH), .CONTROL_WIDTH(7)) u_rx_station7 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(1'b0),
    .in_valid(tile7_rx_valid),
    .in_ready(tile7_rx_ready),
    .in_data(tile7_rx_beat),
    .out_valid(port7_rx_tlp_valid),
    .out_ready(port7_rx_tlp_ready),
    .out_data(tile7_rx_station_data)
  );

  // Flush while the port shows the data link down
  relay_station #(.WIDTH(TX_WIDTH), .CONTROL_WIDTH(6), .FLUSHABLE(1'b1)) u_tx_station7 (
    .clk(core_clk),
    .reset(core_reset),
    .flush(!port7_link_dl_up),
    .in_valid(port7_tx_tlp_valid),
    .in_ready(port7_tx_tlp_ready),
    .in_data({port7_tx_tlp_data, port7_tx_tlp_eop_dword, port7_tx_tlp_sop_dword, port7_tx_tlp_eop, port7_tx_tlp_sop}),
    .out_valid(tile7_tx_valid),
    .out_ready(tile7_tx_ready),
    .out_data(tile7_tx_beat)
  );

  // Register the credit and link signals in the band
  logic        tile7_credit_release_valid;
  logic [1:0]  tile7_credit_release_class;
  logic [3:0]  tile7_credit_release_header;
  logic [7:0]  tile7_credit_release_data;
  logic        tile7_credit_rx_empty;
  logic [3:0]  tile7_link_state;
  logic        tile7_credit_tx_limit_valid;
  logic [1:0]  tile7_credit_tx_limit_class;
  logic [7:0]  tile7_credit_tx_limit_header;
  logic [11:0] tile7_credit_tx_limit_data;
  logic        tile7_credit_tx_limit_infinite_header;
  logic        tile7_credit_tx_limit_infinite_data;
  logic        tile7_link_dl_up;
  logic        tile7_link_retrain;

  // Name the block so that the floorplan can hold its flops in the band
  if (1) begin : u_band_port7
    logic        credit_release_valid;
    logic [1:0]  credit_release_class;
    logic [3:0]  credit_release_header;
    logic [7:0]  credit_release_data;
    logic        credit_rx_empty;
    logic [3:0]  link_state;
    logic        credit_tx_limit_valid;
    logic [1:0]  credit_tx_limit_class;
    logic [7:0]  credit_tx_limit_header;
    logic [11:0] credit_tx_limit_data;
    logic        credit_tx_limit_infinite_header;
    logic        credit_tx_limit_infinite_data;
    logic        link_dl_up;
    logic        link_retrain;

    // Reset the strobes and levels the switch core and tile act on
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit_release_valid <= 1'b0;
        credit_rx_empty <= 1'b0;
        link_state <= LINK_DETECT;
        credit_tx_limit_valid <= 1'b0;
        link_dl_up <= 1'b0;
        link_retrain <= 1'b0;
      end else begin
        credit_release_valid <= port7_credit_release_valid;
        // Hold the empty report back while the receive station holds a beat
        credit_rx_empty <= port7_credit_rx_empty && !port7_rx_tlp_valid;
        link_state <= port7_link_state;
        credit_tx_limit_valid <= tile7_credit_tx_limit_valid;
        link_dl_up <= tile7_link_dl_up;
        link_retrain <= tile7_link_retrain;
      end
    end

    // Pass the fields that count only with their valid
    always_ff @(posedge core_clk) begin
      credit_release_class <= port7_credit_release_class;
      credit_release_header <= port7_credit_release_header;
      credit_release_data <= port7_credit_release_data;
      credit_tx_limit_class <= tile7_credit_tx_limit_class;
      credit_tx_limit_header <= tile7_credit_tx_limit_header;
      credit_tx_limit_data <= tile7_credit_tx_limit_data;
      credit_tx_limit_infinite_header <= tile7_credit_tx_limit_infinite_header;
      credit_tx_limit_infinite_data <= tile7_credit_tx_limit_infinite_data;
    end

    assign tile7_credit_release_valid = credit_release_valid;
    assign tile7_credit_release_class = credit_release_class;
    assign tile7_credit_release_header = credit_release_header;
    assign tile7_credit_release_data = credit_release_data;
    assign tile7_credit_rx_empty = credit_rx_empty;
    assign tile7_link_state = link_state;
    assign port7_credit_tx_limit_valid = credit_tx_limit_valid;
    assign port7_credit_tx_limit_class = credit_tx_limit_class;
    assign port7_credit_tx_limit_header = credit_tx_limit_header;
    assign port7_credit_tx_limit_data = credit_tx_limit_data;
    assign port7_credit_tx_limit_infinite_header = credit_tx_limit_infinite_header;
    assign port7_credit_tx_limit_infinite_data = credit_tx_limit_infinite_data;
    assign port7_link_dl_up = link_dl_up;
    assign port7_link_retrain = link_retrain;
  end

  link_tile u_tile7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_rx_clk(port7_lane0_rx_clk),
    .lane0_rx_data(port7_lane0_rx_data),
    .lane0_tx_data(port7_lane0_tx_data),
    .lane1_rx_clk(port7_lane1_rx_clk),
    .lane1_rx_data(port7_lane1_rx_data),
    .lane1_tx_data(port7_lane1_tx_data),
    .lane2_rx_clk(port7_lane2_rx_clk),
    .lane2_rx_data(port7_lane2_rx_data),
    .lane2_tx_data(port7_lane2_tx_data),
    .lane3_rx_clk(port7_lane3_rx_clk),
    .lane3_rx_data(port7_lane3_rx_data),
    .lane3_tx_data(port7_lane3_tx_data),
    .rx_rst_n(port7_rx_rst_n),
    .rx_tlp_valid(tile7_rx_valid),
    .rx_tlp_ready(tile7_rx_ready),
    .rx_tlp_data(tile7_rx_data),
    .rx_tlp_sop(tile7_rx_sop),
    .rx_tlp_eop(tile7_rx_eop),
    .rx_tlp_sop_dword(tile7_rx_sop_dword),
    .rx_tlp_eop_dword(tile7_rx_eop_dword),
    .rx_tlp_error(tile7_rx_error),
    .tx_tlp_valid(tile7_tx_valid),
    .tx_tlp_ready(tile7_tx_ready),
    .tx_tlp_data(tile7_tx_beat[TX_WIDTH-1:6]),
    .tx_tlp_sop(tile7_tx_beat[0]),
    .tx_tlp_eop(tile7_tx_beat[1]),
    .tx_tlp_sop_dword(tile7_tx_beat[3:2]),
    .tx_tlp_eop_dword(tile7_tx_beat[5:4]),
    .credit_release_valid(tile7_credit_release_valid),
    .credit_release_class(tile7_credit_release_class),
    .credit_release_header(tile7_credit_release_header),
    .credit_release_data(tile7_credit_release_data),
    .credit_rx_empty(tile7_credit_rx_empty),
    .link_state(tile7_link_state),
    .credit_tx_limit_valid(tile7_credit_tx_limit_valid),
    .credit_tx_limit_class(tile7_credit_tx_limit_class),
    .credit_tx_limit_header(tile7_credit_tx_limit_header),
    .credit_tx_limit_data(tile7_credit_tx_limit_data),
    .credit_tx_limit_infinite_header(tile7_credit_tx_limit_infinite_header),
    .credit_tx_limit_infinite_data(tile7_credit_tx_limit_infinite_data),
    .link_dl_up(tile7_link_dl_up),
    .link_retrain(tile7_link_retrain),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

endmodule
