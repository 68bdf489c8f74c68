# Subsystem finish

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 6_route
set block [ord::get_db_block]

# Fill the rows and join the fillers to the supplies
filler_placement $settings(fillers)
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 7_finish
write_verilog $layout_dir/link_subsystem.v
write_verilog -include_pwr_gnd $layout_dir/link_subsystem_power.v

# Time the extracted layout at both corners
# The scan outputs are reported on their own as well.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/link_subsystem.spef
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 5 -format end > $layout_dir/7_scan_out.rpt
apply_repair_settings
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/7_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/7_hold.rpt
report_checks -path_delay max > $layout_dir/7_worst_path.rpt
report_clock_skew > $layout_dir/7_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/7_electrical.rpt

# Check the scan_enable tree with its case lifted, as shift mode sees it
unset_case_analysis [get_ports $settings(scan_enable_port)]
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/7_electrical.rpt
set_case_analysis 0 [get_ports $settings(scan_enable_port)]

report_stage 7_finish [congestion_count $layout_dir/6_congestion.rpt] [drc_count $layout_dir/6_route_drc.rpt]
