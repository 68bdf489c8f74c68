# link_tile, scan shift mode
# Times in ps, loads in fF. Every clock port is driven at the shift rate.

source /opt/signoff/sdc.tcl

# Clocks
set lane_clocks {}
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_rx_clk -period 10000 [get_ports lane${lane}_rx_clk]
    lappend lane_clocks lane${lane}_rx_clk
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Mode
# Shift mode holds scan_enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

# Drivers and loads
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Lanes
# The top times lane inputs from its lane clock ports, since those clocks reach
# none of its own registers, while the tile's lane clock tree takes up to about
# 150 ps at SS. The tile therefore meets hold for lane data that arrives as early
# as the clock edge at its clock pin, 155 ps ahead of its mean register arrival,
# so that the top needs no delay between the die edge and the tile.
set lane_input_min -155
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane${lane}_rx_clk]
    set_input_delay {*}$outside -max 3000 [get_ports lane${lane}_rx_data*]
    set_input_delay {*}$outside -min $lane_input_min [get_ports lane${lane}_rx_data*]
}
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3000 [get_ports lane*_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports lane*_tx_data*]

# Inner edge
set inner_inputs [get_ports {tx_tlp_valid tx_tlp_data* tx_tlp_sop* tx_tlp_eop* rx_tlp_ready credit_release_* credit_rx_empty link_state*}]
set inner_outputs [get_ports {rx_tlp_valid rx_tlp_data* rx_tlp_sop* rx_tlp_eop* rx_tlp_error tx_tlp_ready credit_tx_limit_* link_dl_up link_retrain}]
set_input_delay {*}$outside -max 3000 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 3000 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 3000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains, each against the clock of its chain
set chain_clocks [concat [lrepeat 12 core_clk] $lane_clocks ring_clk]
for {set chain 0} {$chain < 17} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 3000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 3000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# Asynchronous resets
# Released through two-flop synchronizers in every domain they reach.
# The top bounds each reset's spread to 900 ps from its own ports and takes up
# up to 450 ps of it to reach a tile pin, which leaves the tile 450 ps.
set reset_spread 450
set reset_ports [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay $reset_spread -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# The functional crossings stay bounded in shift mode: Gray write pointers, the
# L0 state and ring toggles pass through two-flop synchronizers; no chain crosses
# a domain.
set_max_delay 900 -ignore_clock_latency -from [get_clocks $lane_clocks] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks $lane_clocks] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clocks]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clocks]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
