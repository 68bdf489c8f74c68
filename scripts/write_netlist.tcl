# Netlist of a stage database
# Writes STAGE_DB's netlist to NETLIST_OUT without supply pins, for the
# equivalence check.
source $::env(FLOW_DIR)/common.tcl
read_kit {slow}
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT)"
