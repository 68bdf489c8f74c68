{
 "top": "link_subsystem",
 "files": [
  "rtl/link_pkg.sv",
  "rtl/link_crc_pkg.sv",
  "rtl/ack_nak_scheduler.sv",
  "rtl/clock_gate.sv",
  "rtl/credit_counters.sv",
  "rtl/dllp_receiver.sv",
  "rtl/dllp_transmitter.sv",
  "rtl/eb_ram.sv",
  "rtl/eb_watermark_source.sv",
  "rtl/elastic_buffer.sv",
  "rtl/lane_deskew.sv",
  "rtl/link_control.sv",
  "rtl/link_tile.sv",
  "rtl/replay_buffer.sv",
  "rtl/replay_ram.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_node.sv",
  "rtl/rx_descrambler.sv",
  "rtl/rx_framer.sv",
  "rtl/rx_front_end.sv",
  "rtl/rx_gearbox.sv",
  "rtl/rx_lcrc.sv",
  "rtl/rx_tlp_output.sv",
  "rtl/sync_cell.sv",
  "rtl/tile_registers.sv",
  "rtl/tx_framer.sv",
  "rtl/tx_gearbox.sv",
  "rtl/tx_lane_pipeline.sv",
  "rtl/tx_lcrc.sv",
  "rtl/tx_scrambler.sv",
  "rtl/tx_sequencer.sv",
  "rtl/tx_tlp_input.sv",
  "rtl/spine/relay_station.sv",
  "rtl/spine/ring_root.sv",
  "rtl/link_subsystem.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "port0_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port0_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port0_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port0_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port1_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port1_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port1_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port1_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port2_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port2_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port2_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port2_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port3_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port3_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port3_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port3_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port4_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port4_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port4_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port4_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port5_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port5_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port5_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port5_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port6_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port6_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port6_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port6_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port7_lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port7_lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port7_lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "port7_lane3_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port0_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port1_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port2_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port3_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port4_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port5_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port6_rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port7_rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "link_subsystem_tb",
  "files": [
   "tb/link_model_pkg.sv",
   "tb/link_subsystem_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=small_tlp",
   "+test=errors",
   "+test=clocking",
   "+test=resets",
   "+test=ring",
   "+test=credits",
   "+test=watermarks",
   "+test=buffer_errors",
   "+test=margins",
   "+test=dl_init"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/link_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_32x46",
  "link_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/link_subsystem.tcl",
  "sdc": [
   "constraints/link_subsystem_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tx_lane_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
