# Parasitics of a finished layout

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)

# Load one corner only
# The router's extraction gives a few nets a different network with another
# corner's cells loaded, so each corner is extracted in a session of its own.
read_kit [list $corner]
read_db $::env(STAGE_DB)
set_wire_values

# Extract with couplings kept
# The kit's rules hold a single model, which every corner takes.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "parasitics: wrote [file tail $::env(SPEF_FILE)] at the $corner corner"
