# Layout settings of link_tile

set settings(threads) 4
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set settings(clock_wire_layer) M5

# Floorplan
# The outline comes from the netlist's area at 52% utilization and a 4:1 strip,
# unless tile_outline pins it as {width height} in microns after the freeze.
# Release 1.1's outline is pinned, so that the abstract stays the same whatever
# the netlist's area.
set settings(utilization) 0.52
set settings(aspect) 4.0
set settings(tile_outline) {278.964 69.660}
set settings(core_margin_x) 0.864
set settings(core_margin_y) 0.0
set settings(site) asap7sc7p5t
# The floorplan check allows this much growth over the first placement
set settings(check_utilization_growth) 0.08

# Zones from east (lane edge) to west (spine edge), nominal widths in microns
# for a 240 um strip; each is scaled to the outline as built.
set settings(zones) {lane 50 link 60 replay 90 inner 40}

# Units by zone, as instance-name patterns
set settings(zone_units,lane) {
    *gearbox* *descrambler* *elastic_buffer* *eb_ram* *watermarks*
    *tx_scrambler* *lane_reset* *reset_sync_lane* *l0_sync_lane*
}
set settings(zone_units,link) {
    *deskew* *rx_framer* *rx_lcrc* *dllp_receiver* *dllp_transmitter*
    *ack_nak_scheduler* *tx_framer* *tx_lane_pipeline*
}
set settings(zone_units,replay) {
    *tx_sequencer* *tx_lcrc* *replay_buffer*
}
set settings(zone_units,inner) {
    *tx_tlp_input* *rx_tlp_output* *credit_counters* *link_control*
    *ring_node* *tile_registers* *reset_sync_core* *reset_sync_rx_core* *reset_sync_ring*
}

# Ports on the lane edge; all others are on the inner edge
set settings(lane_edge_ports) {lane* rx_rst_n}

# Placement regions hold every cell of a zone during global placement, inset from
# the zone edges so that the glue between units keeps room at every boundary.
set settings(region_type) INCLUSIVE
set settings(region_inset) 2.0

# Macros
set settings(eb_ram_master) fakeregfile_32x46
set settings(replay_ram_master) fakeram_256x128
# Names are matched without their escapes, so g_lane[0] matches *lane?0?*
set settings(eb_ram_patterns) {*lane0* *lane1* *lane2* *lane3*}
set settings(eb_ram_alternates) {*lane?0?* *lane?1?* *lane?2?* *lane?3?*}
set settings(replay_ram_patterns) {{*bank0* *bank?0?*} {*bank1* *bank?1?*}}
# Space on the pin side of each elastic-buffer RAM, and between a RAM column and the zone edge
set settings(eb_ram_pin_channel) 8.0
set settings(eb_ram_edge_gap) 4.0
set settings(replay_ram_west_gap) 3.0
set settings(macro_halo) 1.0

# Pins
set settings(pin_layers) {M4 M6}
set settings(pin_min_distance) 2
# Pins copied from release 1.1's layout, so that its abstract stays valid; empty
# lets pin placement choose
set settings(pin_table) release_1_1_pins.tcl
set settings(west_pin_groups) {
    tx_tlp {tx_tlp_*}
    rx_tlp {rx_tlp_*}
    credit {credit_*}
    link {link_*}
    core {core_clk core_rst_n}
    scan {scan_enable scan_in* scan_out*}
    ring {ring_*}
}

# Power grid
set settings(rail_width) 0.018
set settings(rail_pitch) 0.54
set settings(m5_width) 0.12
set settings(m5_spacing) 0.072
# M5 straps every 2.7 um. At 5.4 um the rows beside an elastic-buffer RAM ended
# up to 5 um from a strap, because a strap inside the RAM's halo meets no rail,
# and the rail drop there reached 1.2% against the tile's 0.8%.
set settings(m5_pitch) 2.7
set settings(m5_offset) 0.3
# M6 straps 0.16 um wide. At 0.288 um, the via stacks onto the turned replay
# RAMs' M4 pins left M4 enclosures 0.288 um tall, an even multiple of the M4
# width that rule M4.W.3 forbids; 0.16 is the only narrower width the M6 table allows.
set settings(m6_width) 0.16
set settings(m6_spacing) 0.096
set settings(m6_pitch) 5.4
set settings(m6_offset) 0.513
set settings(tap_distance) 25
set settings(tap_master) TAPCELL_ASAP7_75t_R

# Scan
set settings(scan_chains) 17
set settings(scan_core_chains) 12
set settings(scan_max_length) 800
set settings(scan_buffer) BUFx2_ASAP7_75t_R
set settings(scan_enable_port) scan_enable
set settings(scan_enable_fanout) 24
# Repair margins against sign-off's extraction, in percent of each limit
set settings(slew_margin) 20
set settings(cap_margin) 20
# First stages of the two-flop synchronizers, by name
set settings(sync_first_stage) {*sync*.meta*}
# Clock port of each chain, in chain order
set settings(scan_chain_clocks) {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk core_clk
    lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk ring_clk
}

# Placement
# Target density near the zones' own utilization (44 to 48%), so that no unit
# packs to well above it; at 0.62 the CRC trees did, and overflowed, and at 0.55
# the transmit and receive LCRC trees still left single tracks over at global route
set settings(place_density) 0.50
# Padded cells, in every Vt, since repair swaps Vt after placement
set settings(padded_masters) {FAx1 XOR2x2 XNOR2x2}
set settings(port_buffer) BUFx2_ASAP7_75t_R

# Clock tree
set settings(cts_buffers) {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set settings(cts_root_buffer) BUFx12_ASAP7_75t_R
set settings(cts_max_skew) 30
# Options of the tree builder beyond the skew limit. Sink clusters of at most 20
# registers and 30 um, built without regard to data paths, balanced the gated
# branches (20 ps over all core-clock flops after routing) but took the latency
# from 320 to 370 ps; the derates then cost a hold cell on each inner input.
set settings(cts_options) {}
set settings(ram_clock_pins) {clk rclk wclk}
# Buffer of its own for each RAM clock pin
set settings(ram_clock_buffer) BUFx12_ASAP7_75t_R
# RAM clock pins lead the earliest register of their clock by this much at SS
# (ps); a tree net's wire to the pin that moves is guessed at this much a micron
set settings(ram_clock_lead) 15
set settings(ram_clock_wire_delay) 0.3
set settings(setup_margin) 10
set settings(hold_margin) 15
# Delay cells are barred from mapping but serve hold repair
set settings(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set settings(min_layer) M2
set settings(max_layer) M6
set settings(clock_min_layer) M4
set settings(layer_adjustment) 0.25
# Global routing keeps a fifth of each layer for detailed routing; placement
# plans with the quarter above, so that the route has a track in hand at the
# LCRC trees' single-track hot spots
set settings(route_layer_adjustment) 0.20
# Detailed routing starts only from a global route with no overflow
set settings(overflow_limit) 0
# Fillers of every Vt, since rows of each implant need their own
set settings(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Spare cells
# Clusters on a grid over the core, each on a tie cell of its own. Groups are
# name, masters of one unit, units per cluster and the period in clusters. The
# kit has no 2-input multiplexer, so a mux unit is an AO22 with an inverter for
# its select.
set settings(spare_groups) {
    inverter INVx2_ASAP7_75t_R 2 1
    nand2 NAND2x1_ASAP7_75t_R 1 1
    nor2 NOR2x1_ASAP7_75t_R 1 1
    ao22 AO22x1_ASAP7_75t_R 1 1
    oa22 OA22x2_ASAP7_75t_R 1 1
    mux {AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R} 1 1
    xor2 XOR2x1_ASAP7_75t_R 1 2
}
set settings(spare_tie) TIELOx1_ASAP7_75t_R
set settings(spare_flop) SDFHx1_ASAP7_75t_R
set settings(spare_clock) core_clk
set settings(spare_clock_port) core_clk
set settings(spare_flop_ratio) 100
set settings(spare_pitch) {17.0 17.5}
# Groups of kinds that stand in for one another, each within spare_distance of every register
set settings(spare_distance_groups) {
    inverter {inverter}
    two_input {nand2 nor2 xor2}
    and_or {ao22 oa22}
    mux {mux}
}
set settings(spare_distance) 30.0
set settings(spare_keepout) 10.0
set settings(spare_keepout_ports) {lane*_rx_data*}
# Room for a cluster's legalized spread, added to the keep-out and the macro halo
set settings(spare_spread) 5.0
set settings(spare_search) 15
