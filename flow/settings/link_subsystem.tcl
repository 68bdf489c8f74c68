# Layout settings of link_subsystem

# Threads come from make's THREADS, so that parallel runs stay within their share
set settings(threads) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set settings(clock_wire_layer) M5
set settings(site) asap7sc7p5t

# Floorplan
# The die follows from the tile's LEF: two columns of four tiles beside a spine,
# under a band for the relay stations and the switch-core pins.
set settings(tile_master) link_tile
set settings(tile_instance) u_tile%d
set settings(east_column) {0 1 2 3}
set settings(west_column) {4 5 6 7}
set settings(band_height) 30.0
set settings(tile_channel) 2.0
# Space between each tile's lane edge and the die edge, whose rows hold the lane
# pins' buffers, and the spine's width, a whole number of the global router's
# 0.57 um cells
set settings(lane_gap) 3.834
set settings(spine_width) 102.6
# Space between core and die, which keeps the straps off the edge pins
set settings(core_margin_x) 0.324
set settings(core_margin_y) 0.54
# Tiles sit on a multiple of this in y, so that their M4 and M6 pins lie on the top's tracks
set settings(tile_y_grid) 0.192
set settings(macro_halo) 1.0
# Half the side of the square kept free of cells at each top corner of the spine
set settings(spine_mouth) 8.0
# Routing blockages over the tiles on these layers stop short of the tile edge by the inset
set settings(tile_blocked_layers) {M1 M2 M3 M4 M5 M6}
set settings(tile_blockage_inset) 0.5

# Pins
# North edge, west to east: the west column's ports, the ring host, the east
# column's ports; the ports of the lowest tiles lie nearest the middle, so that
# their buses go straight down the spine without crossing the others. The span
# is kept short, because every bus whose station lies beyond the spine turns
# down at one of the spine's top corners.
set settings(north_pin_span) 170.0
set settings(north_pin_order) {4 5 6 7 ring 3 2 1 0}
set settings(north_pin_patterns) {rx_tlp_* tx_tlp_* credit_* link_*}
set settings(ring_host_ports) {ring_request_* ring_response_*}
set settings(lane_edge_patterns) {port*_lane* port*_rx_rst_n}
# South edge of the spine, in a stretch about its middle: shared clocks, resets and scan enable
set settings(south_ports) {core_clk core_rst_n ring_clk ring_rst_n scan_enable}
set settings(south_port_span) 8.0
# Layer and offset from the spine's middle in microns of each, as release 1.1 placed them
set settings(south_pin_places) {
    ring_rst_n  M5 -1.206
    core_rst_n  M3 -1.197
    core_clk    M3 -0.117
    scan_enable M3  0.027
    ring_clk    M3  3.987
}
set settings(south_pin_sizes) {M3 {0.018 0.037} M5 {0.024 0.084}}
# A tile's scan ports go to the free stretch of the north or south edge nearest
# its scan pins, the farthest tile first. The top tiles' scan pins lie nearer the
# middle of the north edge than any free stretch, so their ports stand among the
# switch-core pins, between the two groups nearest them. The spine's own chains
# have their ports on the spine's south edge. The north edge is free only beyond
# the switch-core pins by the gap.
set settings(north_scan_tiles) {0 4}
set settings(scan_port_patterns) {scan_in* scan_out*}
set settings(scan_pin_pitch) 0.288
set settings(scan_pin_gap) 2.0
# The floorplan check allows a tile's scan port this far from its tile pin (Manhattan)
set settings(scan_pin_reach) 220.0
set settings(edge_pin_layers) {M3 M5}
set settings(pin_min_distance) 2
set settings(lane_pin_length) 0.2
set settings(north_pin_length) 0.2

# Power grid
# Rails and M5 and M6 straps feed the band's and spine's cells; M7 straps run in the
# band and spine and over the tiles, whose M6 straps are their supply pins; M8
# and M9 form the mesh under the bumps.
set settings(rail_width) 0.018
set settings(rail_pitch) 0.54
set settings(m5_width) 0.12
set settings(m5_spacing) 0.072
# M5 and M6 straps at the tile's pitches, since the band's output buffers and
# station registers draw the densest current of the top; at 10.8 and 21.6 um the
# band dropped 5.1% against the top's 2.2%, and 1.5% at these pitches.
set settings(m5_pitch) 2.7
set settings(m6_width) 0.288
set settings(m6_spacing) 0.096
set settings(m6_pitch) 5.4
set settings(m6_offset) 0.513
set settings(m7_width) 0.544
set settings(m7_spacing) 0.352
set settings(m7_pitch) 21.6
# Over the tiles, which draw nearly all the current, the M7 straps are twice as dense
set settings(tile_m7_pitch) 10.8
# Offset of the M7 straps over the tiles; the spine's M5 and M7 straps are centred in it
set settings(m7_offset) 2.0
# One more pair of M5 and M7 straps runs down the middle of each lane gap
set settings(gap_straps) {M5 M7}
# M8 and M9 straps every 10 um a net. At 20 um the own drop estimate gave 2.65%
# (VDD) and 3.30% (VSS) at the tiles' pins against the top's 2.2%, most of it
# along M7 between the M8 crossings and along the mesh.
set settings(mesh_width) 1.6
set settings(mesh_spacing) 3.4
set settings(mesh_pitch) 10.0
set settings(mesh_offset) 5.0
# Cut pitches that keep pdngen's via arrays within the deck's spacing
set settings(v6_cut_pitch) 0.078
set settings(v8_cut_pitch) 0.114
set settings(bump_pitch) 40.0
set settings(tap_distance) 25
set settings(tap_master) TAPCELL_ASAP7_75t_R

# Scan
# Tile P chain C is top chain 17 P + C; the spine's own chains follow, seven on
# the core clock and one on the ring clock.
set settings(tile_scan_chains) 17
set settings(scan_first_chain) 136
set settings(scan_chain_clocks) {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set settings(scan_max_length) 800
set settings(scan_buffer) BUFx2_ASAP7_75t_R
# Every scan output passes an AND with scan_enable, so it stays low in functional mode
set settings(scan_out_gate) AND2x2_ASAP7_75t_R
set settings(scan_enable_fanout) 24
# Repair margins against sign-off's extraction, in percent of each limit
set settings(slew_margin) 20
set settings(cap_margin) 20
# First stages of the two-flop synchronizers, by name
set settings(sync_first_stage) {*sync*.meta*}

# Placement
# The relay stations, the band registers and the ring root stay in the band,
# each port's cells in the stretch under its pins.
set settings(station_patterns) {u_rx_station%d.* u_tx_station%d.* u_band_port%d.* u_band_port%d_*}
set settings(ring_root_patterns) {u_ring_root.*}
set settings(label_fanout) 24
set settings(band_region_margin) 1.0
set settings(ring_region_widen) 5.0
set settings(place_density) 0.6
set settings(port_buffer) BUFx2_ASAP7_75t_R
set settings(setup_margin) 10
set settings(hold_margin) 15
# The tiles' inner-edge inputs from the band keep to their outside share
# (specification, Port budgets), timed from the band registers in the repairs
# after the tree and at global and detailed route (budgets.tcl); the margin is
# ps under the share, against the placement's and routes' estimates
set settings(budget_clock) core_clk
set settings(tile_input_budget) 600
set settings(budget_uncertainty) 30
set settings(budget_margin) 15
set settings(tile_input_patterns) {tx_tlp_valid tx_tlp_data* tx_tlp_sop* tx_tlp_eop* rx_tlp_ready credit_release_* credit_rx_empty link_state*}
set settings(scan_enable_port) scan_enable

# Repair
# Apply the router's own tuning from LAYOUT_HOOK if given
# Called after the constraints are read; the hook holds commands that are the
# router's alone and lives with the tool setup.
proc apply_repair_settings {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
}

# Clock tree
# Only the core and ring clocks get trees; each lane clock runs straight from
# its pin to the tile beside it.
set settings(tile_core_clock_pin) core_clk
# The tiles' core clock pins lead the station registers by the tile's clock
# latency from its fast view, set by delay buffers at the root of the early
# branch; the step is one buffer's delay at FF
set settings(clock_delay_buffer) BUFx4_ASAP7_75t_R
set settings(clock_delay_step) 18
# The stations take the clock this much before the tile's registers at FF.
# Paths out of the tiles pay the 5% derate on both unshared branches, some 35
# ps at FF, and missed hold on every lane output by up to 16 ps. In flat timing
# at FF the tiles' station inputs reach their pins 14.6 ps or more after the
# tile's registers take the clock, and the stations' inputs 21.5 ps or more.
set settings(clock_lead_short) 35
set settings(clock_delay_limit) 24
set settings(cts_buffers) {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set settings(cts_root_buffer) BUFx12_ASAP7_75t_R
set settings(cts_max_skew) 30
set settings(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Signals stay on M7 and below; M8 and M9 carry power only.
set settings(min_layer) M2
set settings(max_layer) M7
set settings(clock_min_layer) M4
# Global-route capacity held back by layer: M2 serves the cells' pins, the
# upper layers carry the buses down the spine
set settings(layer_adjustments) {M2 0.25 M3-M7 0.15}
# The route takes back a little of the upper layers' reserve. About 650 nets
# turn at each of the spine's top corners, and at 0.15, 0.12 and 0.10 one gcell
# there stayed one track over; detailed routing has always cleared them.
set settings(route_layer_adjustments) {M2 0.25 M3-M7 0.08}
# Detailed routing starts only from a global route within this overflow, in
# tracks over the adjusted capacity. About 650 nets cross the band's lower edge
# within a few microns of each of the spine's top corners, where the buses of
# tiles 0 and 4 and of the stations beside the corners climb into the band;
# global routing that is not timing driven spreads them (see the route stage).
set settings(overflow_limit) 0
set settings(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Spare cells
# Clusters on a grid over the spine and the band, of the tile's kinds on a tie
# cell each; see the tile's settings for the groups. The grid is coarser than
# the tile's, and each cluster has one inverter, for about 1% of the top
# level's cells.
set settings(spare_areas) {spine band}
set settings(spare_groups) {
    inverter INVx2_ASAP7_75t_R 1 1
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
set settings(spare_pitch) {30.0 30.0}
# Groups of kinds that stand in for one another, each within spare_distance of every register
set settings(spare_distance_groups) {
    inverter {inverter}
    two_input {nand2 nor2 xor2}
    and_or {ao22 oa22}
    mux {mux}
}
set settings(spare_distance) 35.0
set settings(spare_keepout) 0.0
set settings(spare_keepout_ports) {}
set settings(spare_spread) 5.0
set settings(spare_search) 15
