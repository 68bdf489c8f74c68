# Subsystem placement

source $::env(FLOW_DIR)/common.tcl
open_stage 3_pdn
apply_repair_settings
source $layout_dir/floorplan_boxes.tcl
source $layout_dir/pin_ranges.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layers adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Swap the spine's flops for scan flops
source $flow_dir/link_subsystem/scan_swap.tcl

# Buffer the ports
# Lane ports get their buffers in the lane gap beside the tile. scan_enable is
# held by case analysis, which buffer_ports skips, so it gets its buffer by hand.
buffer_ports -buffer_cell $settings(port_buffer)
set scan_enable_net [[$block findBTerm $settings(scan_enable_port)] getNet]
insert_buffer -buffer_cell $settings(port_buffer) -net [$scan_enable_net getName] \
    -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered

# Label the band's cells by station
# Registers keep their station's name; every other cell takes the label most
# common among its labelled neighbours on nets of small fanout, wave by wave.
set label [dict create]
foreach port [concat $settings(east_column) $settings(west_column)] {
    set patterns [lmap pattern $settings(station_patterns) { format $pattern $port }]
    foreach inst [insts_matching $patterns] {
        dict set label $inst $port
    }
}
foreach inst [insts_matching $settings(ring_root_patterns)] {
    dict set label $inst ring
}
set seeds [dict size $label]
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > $settings(label_fanout)} continue
    set insts {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    set insts [lsort -unique $insts]
    foreach inst $insts {
        foreach other $insts {
            if {$other ne $inst} {
                dict lappend neighbours $inst $other
            }
        }
    }
}
set wave [dict keys $label]
while {[llength $wave]} {
    set candidates [dict create]
    foreach inst $wave {
        if {![dict exists $neighbours $inst]} continue
        foreach other [dict get $neighbours $inst] {
            if {![dict exists $label $other]} {
                dict set candidates $other 1
            }
        }
    }
    set new {}
    foreach inst [dict keys $candidates] {
        set votes [dict create]
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $label $other]} {
                dict incr votes [dict get $label $other]
            }
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend new $inst $best
    }
    foreach {inst group} $new {
        dict set label $inst $group
    }
    set wave [dict keys [dict create {*}$new]]
}
puts "place: [dict size $label] cells labelled by station or ring root, from $seeds registers"

# Hold each station's cells in the band under its port's pins, and the ring root in the middle
# The ring root's stretch is widened into its neighbours', which lose as much.
lassign $band_box band_x0 band_y0 band_x1 band_y1
set region_y0 [expr {$band_y0 + $settings(macro_halo) + $settings(band_region_margin)}]
set widen $settings(ring_region_widen)
lassign $north_range(ring) ring_x0 ring_x1
set ring_x0 [expr {$ring_x0 - $widen}]
set ring_x1 [expr {$ring_x1 + $widen}]
set groups [dict create]
foreach group [array names north_range] {
    lassign $north_range($group) x0 x1
    if {$group eq "ring"} {
        lassign [list $ring_x0 $ring_x1] x0 x1
    } elseif {$x1 > $ring_x0 && $x0 < $ring_x0} {
        set x1 $ring_x0
    } elseif {$x0 < $ring_x1 && $x1 > $ring_x1} {
        set x0 $ring_x1
    }
    set region [odb::dbRegion_create $block station_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $region_y0] [dbu $x1] [dbu $band_y1]
    dict set groups $group [odb::dbGroup_create $region stations_$group]
    puts [format "place: region %-4s x %.1f to %.1f, y %.1f to %.1f um" $group $x0 $x1 $region_y0 $band_y1]
}
set counts [dict create]
dict for {inst group} $label {
    if {[$inst isFixed]} continue
    [dict get $groups $group] addInst $inst
    dict incr counts $group
}
dict for {group count} $counts {
    puts "place: region $group holds $count cells"
}

# Place, timing and routing driven
global_placement -timing_driven -routability_driven -density $settings(place_density)

# Drop the regions
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Keep the spine's top corners free of repair cells
# Global placement keeps out of the soft blockages there, but repair buffers
# were legalized into them and took the vertical tracks that the turning buses
# need, one over capacity. From here on each row's stretch of a corner is under
# a hard blockage, cut around the fixed end caps and taps, which may not lie
# under one.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        lappend fixed [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    set pieces 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y0 [expr {max([$row_box yMin], $y0)}]
        set row_y1 [expr {min([$row_box yMax], $y1)}]
        if {$row_y0 >= $row_y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set cuts {}
        foreach cell $fixed {
            lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
            if {$cell_y1 > $row_y0 && $cell_y0 < $row_y1} {
                lappend cuts [list $cell_x0 $cell_x1]
            }
        }
        set from [expr {max([$row_box xMin], $x0)}]
        set row_x1 [expr {min([$row_box xMax], $x1)}]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_x0 cut_x1
            if {$cut_x0 > $from} {
                odb::dbBlockage_create $block $from $row_y0 [expr {min($cut_x0, $row_x1)}] $row_y1
                incr pieces
            }
            set from [expr {max($from, $cut_x1)}]
        }
        if {$from < $row_x1} {
            odb::dbBlockage_create $block $from $row_y0 $row_x1 $row_y1
            incr pieces
        }
    }
    odb::dbBlockage_destroy $blockage
    puts "place: corner at ([microns $x0], [microns $y0]) held by $pieces hard blockages around [llength $fixed] fixed cells"
}

# Move each port's buffer onto its pin
# Along a two-pin net the placer may leave a buffer anywhere; at the pin it
# takes the long wire off the port.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || ![llength [$bterm getBPins]]} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst isFixed] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation $x $y
    incr moved
}
puts "place: $moved port buffers moved onto their pins"

# Add the spare cells, ahead of the stitch that takes their flops
source $flow_dir/spares.tcl; place_spares $settings(spare_areas) 0

# Stitch the spine's chains by place
source $flow_dir/link_subsystem/scan_stitch.tcl

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)

# Buffer scan_enable as a tree, ahead of setup repair
# Its repair sets the fanout limit on every net, so it also buffers the stations'
# wide read selects. Run after setup repair, those buffers stayed unrepaired and
# took the worst rx_tlp output from +29 to -80 ps.
repair_scan_enable

# Repair setup against ideal clocks
repair_timing -setup -setup_margin $settings(setup_margin)

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_place
report_stage 4_place
