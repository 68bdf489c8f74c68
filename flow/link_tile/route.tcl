# Tile routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 7_cts
pad_dense_cells
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(route_layer_adjustment)

# Route globally and repair against the global routes
# The router writes its congestion report only when it finds congestion, so an
# earlier run's report goes first.
file delete -force $layout_dir/8_congestion.rpt
global_route -congestion_report_file $layout_dir/8_congestion.rpt -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
repair_scan_enable
repair_timing -setup -setup_margin $settings(setup_margin)
source_layout_hook
unset_dont_use $settings(hold_cells)
repair_hold_timing $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
check_placement

# Route again from the repaired placement and count the overflow
file delete -force $layout_dir/8_congestion.rpt
global_route -congestion_report_file $layout_dir/8_congestion.rpt -critical_nets_percentage 0
set overflow [congestion_count $layout_dir/8_congestion.rpt]
estimate_parasitics -global_routing
report_stage 8_global_route $overflow
if {$overflow > $settings(overflow_limit)} {
    error "route: global route overflows by $overflow tracks; see $layout_dir/8_congestion.rpt"
}

# Route in detail, then repair on extracted wires
# Hold read from placement estimates was 40 ps too kind on the scan inputs, so
# the last repair works on extracted parasitics and routes its changes.
# The step is the router's own and comes with the tool setup's hook.
detailed_route -output_drc $layout_dir/8_route_drc.rpt
source_layout_hook
unset_dont_use $settings(hold_cells)
repair_extracted_timing $settings(setup_margin) $settings(hold_margin) \
    $platform_dir/rcx_patterns.rules $layout_dir/8_route_drc.rpt
set_dont_use $settings(dont_use)
set antennas [check_antennas -report_file $layout_dir/8_antenna.rpt]
puts "route: $antennas antenna violations"

save_stage 8_route
report_stage 8_route $overflow [drc_count $layout_dir/8_route_drc.rpt]
