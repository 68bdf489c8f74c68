# link_subsystem, scan shift mode
# Times in ps, loads in fF. Every clock port is driven at the shift rate.

source /opt/signoff/sdc.tcl

# Clocks
set lane_clocks {}
for {set port 0} {$port < 8} {incr port} {
    foreach lane {0 1 2 3} {
        set name port${port}_lane${lane}_rx_clk
        create_clock -name $name -period 10000 [get_ports $name]
        lappend lane_clocks $name
    }
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation: 5% on cells and nets
# The RAMs sit inside the tiles, whose timing views already carry their derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Shift mode holds scan_enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

# Drivers and loads
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Lane inputs, against the abutting PHY
for {set port 0} {$port < 8} {incr port} {
    foreach lane {0 1 2 3} {
        set outside [at_mean_arrival port${port}_lane${lane}_rx_clk]
        set_input_delay {*}$outside -max 3000 [get_ports port${port}_lane${lane}_rx_data*]
        set_input_delay {*}$outside -min 0 [get_ports port${port}_lane${lane}_rx_data*]
    }
}

# Lane outputs
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3000 [get_ports port*_lane*_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports port*_lane*_tx_data*]

# Switch-core buses, credits and link state
set core_inputs [get_ports {port*_tx_tlp_valid port*_tx_tlp_data* port*_tx_tlp_sop* port*_tx_tlp_eop* port*_rx_tlp_ready port*_credit_release_* port*_credit_rx_empty port*_link_state*}]
set core_outputs [get_ports {port*_rx_tlp_valid port*_rx_tlp_data* port*_rx_tlp_sop* port*_rx_tlp_eop* port*_rx_tlp_error port*_tx_tlp_ready port*_credit_tx_limit_* port*_link_dl_up port*_link_retrain}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring host
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3000 [get_ports {ring_request_valid ring_request_write ring_request_port* ring_request_address* ring_request_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_request_valid ring_request_write ring_request_port* ring_request_address* ring_request_data*}]
set_output_delay {*}$outside -max 3000 [get_ports {ring_request_ready ring_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_request_ready ring_response_*}]

# Scan ports, each against the clock of its chain: seventeen a tile, then the spine's
for {set chain 0} {$chain < 144} {incr chain} {
    set port [expr {$chain / 17}]
    set local [expr {$chain % 17}]
    if {$chain >= 136} {
        set clock [expr {$chain == 143 ? "ring_clk" : "core_clk"}]
    } elseif {$local < 12} {
        set clock core_clk
    } elseif {$local < 16} {
        set clock port${port}_lane[expr {$local - 12}]_rx_clk
    } else {
        set clock ring_clk
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 3000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 3000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# Asynchronous resets
# Each reset is released through two-flop synchronizers in every domain it reaches,
# so only a bound on its spread is needed and hold is meaningless.
set reset_ports [get_ports {core_rst_n ring_rst_n port*_rx_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bring each reset to the tile pins within the top's 450 ps share
# Each tile bounds the spread from its own pins to the other 450 ps.
set tile_reset_pins [get_pins {u_tile*/core_rst_n u_tile*/ring_rst_n u_tile*/rx_rst_n}]
set_max_delay 450 -ignore_clock_latency -from $reset_ports -to $tile_reset_pins

# Clock-domain crossings
# Every crossing between the lane, core and ring clocks lies inside a tile, whose
# own constraints bound it; no path at this level runs from one clock to another.
