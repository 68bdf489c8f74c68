# Subsystem routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/link_subsystem/budgets.tcl
set ::clock_tree_built 1

# Pick the half of the stage
# ROUTE_STAGES=global routes globally and repairs, and is judged there; detail goes
# on from its database to detailed routing.
set route_stage [env_or ROUTE_STAGES global]
set congestion $layout_dir/6_congestion.rpt

if {$route_stage eq "global"} {
    open_stage 5_cts
} else {
    open_stage 6_global_route
}
apply_repair_settings
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layers adjustment} $settings(route_layer_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Drop the congestion markers of an earlier global route
# The database keeps them, and a route that overflows nowhere writes them into
# its own report, so they would be counted again.
proc clear_congestion_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

if {$route_stage eq "global"} {
    # Route globally and repair against the global routes
    # A report is written only where tracks overflow, so an old one goes first.
    # The routes are not timing driven: routed by slack, the spine buses of the
    # top tiles and of the stations beside the corners kept to the shortest way
    # up the spine's edge, and overflowed by 3 tracks at its two top corners.
    file delete -force $congestion
    clear_congestion_markers
    global_route -congestion_report_file $congestion -allow_congestion -critical_nets_percentage 0
    estimate_parasitics -global_routing
    report_stage 6_first_route [congestion_count $congestion]

    # Keep the first routes and reroute only the nets that the repairs touch
    # A second full route of the repaired placement finds a new solution, and
    # one such left a gcell at the spine's north-east corner one track over.
    global_route -start_incremental -allow_congestion

    # Leave crosstalk out of the repairs that follow
    # The router's own cures of noise put about 60 buffers on nets into the
    # tiles here, against no limit, and one of them, on a net of tile 0 that
    # it moved into the spine below the north-east corner, left that corner
    # one track over; without them 9 buffers go in for slew.
    if {[info commands drop_noise_repair] eq ""} {
        error "route: no drop_noise_repair; LAYOUT_HOOK must name the tool setup's hook"
    }
    drop_noise_repair
    constrain_tile_inputs slow
    repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
    repair_scan_enable
    repair_timing -setup -setup_margin $settings(setup_margin)
    unset_dont_use $settings(hold_cells)
    repair_hold_timing $settings(hold_margin)
    set_dont_use $settings(dont_use)
    detailed_placement
    check_placement

    # Reroute the repaired nets and count the overflow
    file delete -force $congestion
    clear_congestion_markers
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion
    set overflow [congestion_count $congestion]

    # Where overflow is left, reroute once more around it in a session of its own
    # A session's rounds stay with the nets that it started from: with the tile of
    # the third repairs, 50 and 150 rounds both left the spine's north-west corner
    # one track over, and a second session moved the one net that crossed it there
    # on M5 to another way.
    if {$overflow > 0} {
        puts "route: $overflow tracks over after the repair; rerouting around them once more"
        file delete -force $congestion
        clear_congestion_markers
        global_route -start_incremental -allow_congestion
        global_route -end_incremental -congestion_report_file $congestion -allow_congestion -verbose
        set overflow [congestion_count $congestion]
    }
    estimate_parasitics -global_routing
    report_checks -path_delay max -group_path_count 20 -format end > $layout_dir/6_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $layout_dir/6_hold.rpt
    save_stage 6_global_route
    report_stage 6_global_route $overflow
} else {
    # Route in detail only from a clean global route
    # The guides saved with the global route are used as they are, because a
    # fresh global route here finds a new solution with an overflow of its own.
    set overflow [congestion_count $congestion]
    if {$overflow > $settings(overflow_limit)} {
        error "route: global route overflows by $overflow tracks; see $congestion"
    }
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            incr guided
        }
    }
    if {!$guided} {
        error "route: 6_global_route holds no routing guides"
    }
    puts "route: $guided nets with guides from the global route"
    detailed_route -output_drc $layout_dir/6_route_drc.rpt

    # Repair on extracted wires
    # The step is the router's own and comes with the tool setup's hook.
    if {[info commands repair_extracted_timing] eq ""} {
        error "route: no repair_extracted_timing; LAYOUT_HOOK must name the tool setup's hook"
    }
    estimate_parasitics -placement
    constrain_tile_inputs slow
    unset_dont_use $settings(hold_cells)
    repair_extracted_timing $settings(setup_margin) $settings(hold_margin) \
        $platform_dir/rcx_patterns.rules $layout_dir/6_route_drc.rpt
    set_dont_use $settings(dont_use)
    set antennas [check_antennas -report_file $layout_dir/6_antenna.rpt]
    puts "route: $antennas antenna violations"

    save_stage 6_route
    report_stage 6_route $overflow [drc_count $layout_dir/6_route_drc.rpt]
}
