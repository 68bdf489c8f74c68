{
 "top": "link_tile",
 "files": [
  "build/eco/src/rtl/link_pkg.sv",
  "build/eco/src/rtl/link_crc_pkg.sv",
  "build/eco/src/rtl/ack_nak_scheduler.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/credit_counters.sv",
  "build/eco/src/rtl/dllp_receiver.sv",
  "build/eco/src/rtl/dllp_transmitter.sv",
  "build/eco/src/rtl/eb_ram.sv",
  "build/eco/src/rtl/eb_watermark_source.sv",
  "build/eco/src/rtl/elastic_buffer.sv",
  "build/eco/src/rtl/lane_deskew.sv",
  "build/eco/src/rtl/link_control.sv",
  "build/eco/src/rtl/link_tile.sv",
  "build/eco/src/rtl/replay_buffer.sv",
  "build/eco/src/rtl/replay_ram.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/ring_node.sv",
  "build/eco/src/rtl/rx_descrambler.sv",
  "build/eco/src/rtl/rx_framer.sv",
  "build/eco/src/rtl/rx_front_end.sv",
  "build/eco/src/rtl/rx_gearbox.sv",
  "build/eco/src/rtl/rx_lcrc.sv",
  "build/eco/src/rtl/rx_tlp_output.sv",
  "build/eco/src/rtl/sync_cell.sv",
  "build/eco/src/rtl/tile_registers.sv",
  "build/eco/src/rtl/tx_framer.sv",
  "build/eco/src/rtl/tx_gearbox.sv",
  "build/eco/src/rtl/tx_lane_pipeline.sv",
  "build/eco/src/rtl/tx_lcrc.sv",
  "build/eco/src/rtl/tx_scrambler.sv",
  "build/eco/src/rtl/tx_sequencer.sv",
  "build/eco/src/rtl/tx_tlp_input.sv"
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
   "port": "lane0_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "lane1_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "lane2_rx_clk",
   "period_ns": 0.9944,
   "target_ns": 0.9944
  },
  {
   "port": "lane3_rx_clk",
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
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "link_subsystem_tb",
  "files": [
   "build/eco/src/rtl/spine/relay_station.sv",
   "build/eco/src/rtl/spine/ring_root.sv",
   "build/eco/src/rtl/link_subsystem.sv",
   "build/eco/src/tb/link_model_pkg.sv",
   "build/eco/src/tb/link_subsystem_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_tile0",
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
 "model": "build/eco/src/tb/link_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/link_tile.tcl",
  "sdc": [
   "constraints/link_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
