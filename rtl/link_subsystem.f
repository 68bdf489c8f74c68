# link_subsystem sources, packages first
rtl/link_pkg.sv
rtl/link_crc_pkg.sv
rtl/ack_nak_scheduler.sv
rtl/clock_gate.sv
rtl/credit_counters.sv
rtl/dllp_receiver.sv
rtl/dllp_transmitter.sv
rtl/eb_ram.sv
rtl/eb_watermark_source.sv
rtl/elastic_buffer.sv
rtl/lane_deskew.sv
rtl/link_control.sv
rtl/link_tile.sv
rtl/replay_buffer.sv
rtl/replay_ram.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/rx_descrambler.sv
rtl/rx_framer.sv
rtl/rx_front_end.sv
rtl/rx_gearbox.sv
rtl/rx_lcrc.sv
rtl/rx_tlp_output.sv
rtl/sync_cell.sv
rtl/tile_registers.sv
rtl/tx_framer.sv
rtl/tx_gearbox.sv
rtl/tx_lane_pipeline.sv
rtl/tx_lcrc.sv
rtl/tx_scrambler.sv
rtl/tx_sequencer.sv
rtl/tx_tlp_input.sv
rtl/spine/relay_station.sv
rtl/spine/ring_root.sv
rtl/link_subsystem.sv
