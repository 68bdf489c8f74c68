# Subsystem views for the switch

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)

# Load one corner only, with the tile's view of that corner
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold at the switch.
read_kit [list $corner]
read_db $layout_dir/7_finish.odb
set_wire_values

# Read the constraints without the port drivers
# A driving cell on the clock ports would count into every arc of the model.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/link_subsystem.spef

write_timing_model -corner $corner -library_name link_subsystem_$corner $layout_dir/link_subsystem_$corner.lib
puts "views: wrote link_subsystem_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $layout_dir/link_subsystem.lef
    puts "views: wrote link_subsystem.lef"
}
