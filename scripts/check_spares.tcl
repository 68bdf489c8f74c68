# Spare cell check of a layout
# Run by the router on STAGE_DB (.odb, which alone keeps dont_touch), with the
# flow's environment. Exits 1 on any fault, and also when it cannot run.

if {[catch {
    source $::env(FLOW_DIR)/common.tcl
    source $::env(FLOW_DIR)/spares.tcl
    set stage $::env(STAGE_DB)
    if {![file exists $stage] || ![string match *.odb $stage]} {
        error "no database $stage"
    }
    read_kit {slow}
    read_db $stage
    read_constraints

    # Take the zones from the floorplan's record
    set zones [dict create]
    if {$level eq "link_tile"} {
        source $layout_dir/zones.tcl
        foreach {zone nominal} $settings(zones) {
            dict set zones $zone $zone_box($zone)
        }
    } else {
        source $layout_dir/floorplan_boxes.tcl
        foreach area $settings(spare_areas) {
            dict set zones $area [spare_area $area]
        }
    }
    puts "check_spares: $stage"
    set faults [check_spares $zones 1]
} message]} {
    puts "check_spares: FAIL: cannot run: $message"
    exit 1
}

if {$faults} {
    puts "check_spares: FAIL: $faults faults"
    exit 1
}
puts "check_spares: PASS"
