# Tile finish

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 8_route
set block [ord::get_db_block]

# Fill the rows and join the fillers to the supplies
filler_placement $settings(fillers)
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 9_finish
write_verilog $layout_dir/link_tile.v
write_verilog -include_pwr_gnd $layout_dir/link_tile_power.v

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/link_tile.spef
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/9_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/9_hold.rpt
report_checks -path_delay max > $layout_dir/9_worst_path.rpt
report_clock_skew > $layout_dir/9_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/9_electrical.rpt

# Check the scan_enable tree with its case lifted, as shift mode sees it
unset_case_analysis [get_ports $settings(scan_enable_port)]
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/9_electrical.rpt
set_case_analysis 0 [get_ports $settings(scan_enable_port)]

report_stage 9_finish [congestion_count $layout_dir/8_congestion.rpt] [drc_count $layout_dir/8_route_drc.rpt]
