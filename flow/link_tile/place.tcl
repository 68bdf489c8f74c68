# Tile placement

source $::env(FLOW_DIR)/common.tcl
open_stage 4_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)

# Buffer the ports
buffer_ports -buffer_cell $settings(port_buffer)

# Hold each zone's cells in its region during global placement
# Regions are inset from the zone edges, so the glue between units keeps room at
# every boundary. They are removed afterwards, so that repair and clock buffers
# are legalized where they are needed.
source $layout_dir/zones.tcl
set core [$block getCoreArea]
set groups {}
foreach {zone nominal} $settings(zones) {
    lassign $zone_box($zone) x0 y0 x1 y1
    set west [dbu $x0]
    set east [dbu $x1]
    if {$west > [$core xMin]} {
        set west [dbu [expr {$x0 + $settings(region_inset)}]]
    }
    if {$east < [$core xMax]} {
        set east [dbu [expr {$x1 - $settings(region_inset)}]]
    }
    set region [odb::dbRegion_create $block zone_$zone]
    $region setRegionType $settings(region_type)
    odb::dbBox_create $region $west [dbu $y0] $east [dbu $y1]
    dict set groups $zone [odb::dbGroup_create $region unit_$zone]
}
set counts [dict create]
dict for {inst zone} [label_zones] {
    if {$zone eq "" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    [dict get $groups $zone] addInst $inst
    dict incr counts $zone
}
dict for {zone count} $counts {
    puts "place: zone $zone holds $count cells"
}

# Pad the CRC trees' dense cells
pad_dense_cells

# Place, timing driven
global_placement -timing_driven -density $settings(place_density)

# Drop the regions
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout, then setup against ideal clocks, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement

# Add the spare cells, and spread the rest around them
# Legalized into free sites alone, the spares packed the CRC trees' gaps and the
# global route overflowed by 19 tracks; an incremental global placement around
# them left none.
source $flow_dir/spares.tcl; place_spares core
global_placement -incremental -density $settings(place_density)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 5_place
report_stage 5_place
