# Tile floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_kit
read_verilog $::env(NETLIST)
link_design $level
set_wire_values
read_constraints
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell and macro area, and each zone's cells
# Flops are counted at the size of their scan twin, since the swap follows.
set labels [label_zones]
set cell_area 0.0
set macro_area 0.0
set zone_area [dict create]
foreach {zone width} $settings(zones) {
    dict set zone_area $zone 0.0
}
set unassigned_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $labels $inst] && [dict get $labels $inst] ne ""} {
        set zone [dict get $labels $inst]
        dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
    } else {
        set unassigned_area [expr {$unassigned_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]

# Size the outline
set row_height 0.270
set site_width 0.054
if {[llength $settings(tile_outline)] == 2} {
    lassign $settings(tile_outline) die_width die_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $settings(utilization)}]
    set core_height [expr {sqrt($core_area / $settings(aspect))}]
    set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$core_area / $core_height}]
    set core_width [expr {$site_width * ceil($core_width / $site_width)}]
    set die_width [expr {$core_width + 2 * $settings(core_margin_x)}]
    set die_height [expr {$core_height + 2 * $settings(core_margin_y)}]
}
set core_x0 $settings(core_margin_x)
set core_y0 $settings(core_margin_y)
set core_x1 [expr {$die_width - $settings(core_margin_x)}]
set core_y1 [expr {$die_height - $settings(core_margin_y)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $settings(site)
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Size the zones by their share of the area
# Each zone gets its units' cells, a share of the unassigned glue and its
# macros, and at least the room its macros need along the strip.
set eb_width [expr {[[$db findMaster $settings(eb_ram_master)] getWidth] / 1000.0}]
set replay_length [expr {[[$db findMaster $settings(replay_ram_master)] getHeight] / 1000.0}]
set zone_macro_area [dict create lane 0.0 link 0.0 replay 0.0 inner 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set zone [expr {[$master getName] eq $settings(eb_ram_master) ? "lane" : "replay"}]
    dict set zone_macro_area $zone [expr {[dict get $zone_macro_area $zone] + $area}]
}
set zone_minimum [dict create \
    lane [expr {2 * ($eb_width + $settings(eb_ram_pin_channel)) + $settings(eb_ram_edge_gap)}] \
    link 10.0 \
    replay [expr {$replay_length + $settings(replay_ram_west_gap) + 2.0}] \
    inner 10.0]
set assigned_area [expr {$cell_area - $unassigned_area}]
set zone_need [dict create]
set need_total 0.0
foreach {zone nominal} $settings(zones) {
    set cells [dict get $zone_area $zone]
    if {$assigned_area > 0} {
        set cells [expr {$cells + $unassigned_area * $cells / $assigned_area}]
    }
    set need [expr {[dict get $zone_macro_area $zone] + $cells / $settings(utilization)}]
    dict set zone_need $zone $need
    set need_total [expr {$need_total + $need}]
}
if {$assigned_area == 0} {
    set nominal_total 0.0
    foreach {zone nominal} $settings(zones) {
        set nominal_total [expr {$nominal_total + $nominal}]
    }
    foreach {zone nominal} $settings(zones) {
        dict set zone_need $zone $nominal
    }
    set need_total $nominal_total
}
set zone_width [dict create]
set fixed_width 0.0
set free_need 0.0
foreach {zone nominal} $settings(zones) {
    set width [expr {$core_width * [dict get $zone_need $zone] / $need_total}]
    if {$width < [dict get $zone_minimum $zone]} {
        dict set zone_width $zone [dict get $zone_minimum $zone]
        set fixed_width [expr {$fixed_width + [dict get $zone_minimum $zone]}]
    } else {
        set free_need [expr {$free_need + [dict get $zone_need $zone]}]
    }
}
foreach {zone nominal} $settings(zones) {
    if {![dict exists $zone_width $zone]} {
        set width [expr {($core_width - $fixed_width) * [dict get $zone_need $zone] / $free_need}]
        dict set zone_width $zone $width
    }
}

# Lay the zones out from east to west, edges on the site grid
set zone_east $core_x1
set zone_box [dict create]
foreach {zone nominal} $settings(zones) {
    set west [expr {$zone_east - [dict get $zone_width $zone]}]
    set west [expr {$core_x0 + $site_width * round(($west - $core_x0) / $site_width)}]
    if {$west < $core_x0 + 0.001} {
        set west $core_x0
    }
    dict set zone_box $zone [list $west $core_y0 $zone_east $core_y1]
    puts [format "floorplan: zone %-6s x %8.3f to %8.3f (%6.2f um), cells %7.1f um2" \
        $zone $west $zone_east [expr {$zone_east - $west}] [dict get $zone_area $zone]]
    set zone_east $west
}
puts [format "floorplan: unassigned cells %.1f um2" $unassigned_area]

# Find a macro instance by pattern, exactly one
proc find_macro {patterns master} {
    foreach pattern $patterns {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
                lappend found $inst
            }
        }
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
    }
    error "floorplan: no single $master instance matches $patterns"
}

# Shift a placed macro so that its signal pins sit on the routing tracks
# Pin centres must lie on the vertical tracks of the layer above the pins and on
# the horizontal tracks of the pin layer, or the router finds no access. The
# shift is at most one pitch, away from the edge that the macro is flush with.
proc align_to_tracks {inst away_from} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            break
        }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin_x count_x step_x
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin_y count_y step_y
    set dx [expr {($origin_x - $centre_x) % $step_x}]
    set dy [expr {($origin_y - $centre_y) % $step_y}]
    if {$away_from eq "north" && $dy > 0} {
        set dy [expr {$dy - $step_y}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    return [list [microns $dx] [microns $dy]]
}

# Place the elastic-buffer RAMs
# Each stands R0 with its pins facing west, lanes 0 and 1 flush with the north
# edge and lanes 2 and 3 with the south edge, one column per lane pair.
lassign [dict get $zone_box lane] lane_x0
set eb_column_west [expr {$lane_x0 + $settings(eb_ram_pin_channel)}]
set eb_column_east [expr {$eb_column_west + $eb_width + $settings(eb_ram_pin_channel)}]
set eb_height [expr {[[$db findMaster $settings(eb_ram_master)] getHeight] / 1000.0}]
set eb_places [list \
    0 $eb_column_east [expr {$core_y1 - $eb_height}] \
    1 $eb_column_west [expr {$core_y1 - $eb_height}] \
    2 $eb_column_west $core_y0 \
    3 $eb_column_east $core_y0]
foreach {lane x y} $eb_places {
    set patterns [list [lindex $settings(eb_ram_patterns) $lane] [lindex $settings(eb_ram_alternates) $lane]]
    set inst [find_macro $patterns $settings(eb_ram_master)]
    set x [expr {$site_width * round($x / $site_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set shift [align_to_tracks $inst [expr {$lane < 2 ? "north" : "south"}]]
    lassign [$inst getLocation] x y
    puts [format "floorplan: lane %d RAM %s at (%.3f, %.3f) R0, moved by %s onto tracks" \
        $lane [$inst getName] [microns $x] [microns $y] $shift]
}

# Pin boxes of a placed macro: signal pins' extent and the centre of one bus
proc pin_extent {inst {bus ""}} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set count 0
    set sum_x 0.0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {$bus ne "" && [string match "${bus}*" [$mterm getName]]} {
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    set bus_x [expr {$count ? $sum_x / $count : 0}]
    return [list $x0 $y0 $x1 $y1 $bus_x]
}

# Place the replay RAMs
# Each is turned to lie along the strip, its pins facing the channel between the
# two and its read data at the east end. The orientation is the one whose placed
# pin boxes show this, found by trying each turned orientation.
lassign [dict get $zone_box replay] replay_x0 replay_y0 replay_x1
set replay_x [expr {$site_width * round(($replay_x0 + $settings(replay_ram_west_gap)) / $site_width)}]
set replay_thickness [expr {[[$db findMaster $settings(replay_ram_master)] getWidth] / 1000.0}]
set replay_places [list \
    0 [expr {$core_y1 - $replay_thickness}] south \
    1 $core_y0 north]
foreach {bank y side} $replay_places {
    set inst [find_macro [lindex $settings(replay_ram_patterns) $bank] $settings(replay_ram_master)]
    set chosen ""
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $replay_x $y] -orientation $orient -exact
        set box [$inst getBBox]
        lassign [pin_extent $inst rd_out] pin_x0 pin_y0 pin_x1 pin_y1 read_x
        set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$side eq "south"} {
            set facing [expr {$pin_y1 - [$box yMin] < [dbu 0.1]}]
        } else {
            set facing [expr {[$box yMax] - $pin_y0 < [dbu 0.1]}]
        }
        if {$facing && $read_x > $middle_x} {
            set chosen $orient
            break
        }
    }
    if {$chosen eq ""} {
        error "floorplan: no orientation of [$inst getName] puts its pins $side with read data east"
    }
    set shift [align_to_tracks $inst [expr {$side eq "south" ? "north" : "south"}]]
    lassign [$inst getLocation] x y
    puts [format "floorplan: replay bank %d RAM %s at (%.3f, %.3f) %s, pins facing %s, moved by %s onto tracks" \
        $bank [$inst getName] [microns $x] [microns $y] $chosen $side $shift]
}

# Cut the rows around the macros
cut_rows -endcap_master $settings(tap_master) \
    -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# Record the zones for placement and the floorplan check
set out [open $layout_dir/zones.tcl w]
foreach {zone nominal} $settings(zones) {
    puts $out [list set zone_box($zone) [dict get $zone_box $zone]]
}
close $out

save_stage 1_floorplan
report_stage 1_floorplan
