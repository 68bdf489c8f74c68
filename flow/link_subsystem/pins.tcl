# Subsystem pins

source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan
source $layout_dir/floorplan_boxes.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]

# Ports of the design that match the patterns, in name order
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Put each lane pin on the die edge level with the tile pin it drives or reads
# The pin takes the tile pin's layer and track, so the wire between them is one
# straight piece in the lane gap.
set placed {}
set counts [dict create]
foreach name [ports_matching $settings(lane_edge_patterns)] {
    set net [[$block findBTerm $name] getNet]
    set tile_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $settings(tile_master)} {
            set tile_pin $iterm
        }
    }
    if {$tile_pin eq ""} {
        error "pins: $name reaches no tile pin"
    }
    set layer [[lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$tile_pin getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [microns [$box dy]]
    set half [expr {$settings(lane_pin_length) / 2.0}]
    if {[$box xMin] > [$die xMax] / 2} {
        set x [expr {$die_width - $half}]
        dict incr counts east
    } else {
        set x $half
        dict incr counts west
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
        -pin_size [list $settings(lane_pin_length) $width]
    lappend placed $name
}
puts "pins: lane pins beside their tiles, [dict get $counts east] east and [dict get $counts west] west"

# Gather each port's switch-core pins, and the ring host's, in the order of the north edge
set groups {}
set total 0
foreach group $settings(north_pin_order) {
    if {$group eq "ring"} {
        set names [ports_matching $settings(ring_host_ports)]
    } else {
        set names [ports_matching [lmap pattern $settings(north_pin_patterns) { string cat port${group}_ $pattern }]]
    }
    if {![llength $names]} {
        error "pins: no ports for north group $group"
    }
    lappend groups $group $names
    set placed [concat $placed $names]
    incr total [llength $names]
}

# Gather the scan ports of the tiles whose scan pins lie nearest the north pins
set north_scan [dict create]
foreach port $settings(north_scan_tiles) {
    set names {}
    foreach name [ports_matching $settings(scan_port_patterns)] {
        if {[regexp {\[([0-9]+)\]$} $name -> chain] && $chain < $settings(scan_first_chain)
            && $chain / $settings(tile_scan_chains) == $port} {
            lappend names $name
        }
    }
    set tile [$block findInst [format $settings(tile_instance) $port]]
    set sum 0.0
    set count 0
    foreach iterm [$tile getITerms] {
        if {[string match scan_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            incr count
        }
    }
    if {![llength $names] || !$count} {
        error "pins: tile $port has no scan ports for the north edge"
    }
    dict set north_scan $port [list [expr {$sum / $count}] $names]
    set placed [concat $placed $names]
    incr total [llength $names]
}

# Spread each group evenly over its stretch, alternating the layers
# Pins go in name order, so each bus stays together; each is moved to the
# nearest free track of its layer.
set tech [ord::get_db_tech]
set die_height [microns [$die dy]]
set middle [expr {([lindex $spine_box 0] + [lindex $spine_box 2]) / 2.0}]
set west [expr {$middle - $settings(north_pin_span) / 2.0}]
set pitch [expr {$settings(north_pin_span) / double($total)}]

# Put each of those tiles' scan ports between the two groups nearest its scan pins
dict for {port entry} $north_scan {
    lassign $entry scan_x names
    set best 2
    set least 1e9
    set before 0
    for {set slot 2} {$slot < [llength $groups]} {incr slot 2} {
        incr before [llength [lindex $groups [expr {$slot - 1}]]]
        set distance [expr {abs($west + $before * $pitch - $scan_x)}]
        if {$distance < $least} {
            set least $distance
            set best $slot
        }
    }
    set groups [linsert $groups $best scan$port $names]
}
set layers $settings(edge_pin_layers)
set taken [dict create]
set north_ranges [dict create]
set index 0
foreach {group names} $groups {
    set start [expr {$west + $index * $pitch}]
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set x [dbu [expr {$west + ($index + 0.5) * $pitch}]]
        set track [expr {round(double($x - $origin) / $step)}]
        while {[dict exists $taken $layer_name,$track]} {
            incr track
        }
        dict set taken $layer_name,$track 1
        set x [microns [expr {$origin + $track * $step}]]
        set width [microns [$layer getWidth]]
        place_pin -pin_name $name -layer $layer_name \
            -location [list $x [expr {$die_height - $settings(north_pin_length) / 2.0}]] \
            -pin_size [list $width $settings(north_pin_length)]
        incr index
    }
    set end [expr {$west + $index * $pitch}]
    if {![string match scan* $group]} {
        dict set north_ranges $group [list $start $end]
    }
    puts [format "pins: north group %-6s %4d pins, x %.1f to %.1f um" $group [llength $names] $start $end]
}

# Put the shared clocks, resets and scan enable in the middle of the spine's south edge
set names [ports_matching $settings(south_ports)]
set south_x0 [expr {$middle - $settings(south_port_span) / 2.0}]
set south_x1 [expr {$middle + $settings(south_port_span) / 2.0}]
# Each takes its place of release 1.1's abstract, which the top's integration
# keeps; the pin placer would move them as the netlist behind them changes.
foreach {name layer offset} $settings(south_pin_places) {
    lassign [dict get $settings(south_pin_sizes) $layer] width height
    set x [expr {[dbu [expr {$middle + $offset}]] - [dbu $width] / 2}]
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x 0 [expr {$x + [dbu $width]}] [dbu $height]
    $pin setPlacementStatus FIRM
}
set placed [concat $placed $names]
puts [format "pins: south edge %d shared pins, x %.1f to %.1f um" [llength $names] $south_x0 $south_x1]

# Gather the scan ports by the pins they reach
# A tile's scan port reaches its tile pin straight. A spine chain's port reaches no
# flop before stitching, so it is aimed at the middle of its share of the band: the
# core chains split the stations' stretch west to east, and the ring chain lies
# by the ring root.
lassign $band_box band_x0 band_y0 band_x1 band_y1
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set scan_groups [dict create]
foreach name [ports_matching $settings(scan_port_patterns)] {
    if {$name in $placed} continue
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
        error "pins: scan port $name has no chain index"
    }
    if {$chain >= $settings(scan_first_chain)} {
        set index [expr {$chain - $settings(scan_first_chain)}]
        set clocks $settings(scan_chain_clocks)
        if {[lindex $clocks $index] eq "ring_clk"} {
            lassign [dict get $north_ranges ring] ring_x0 ring_x1
            set x [expr {($ring_x0 + $ring_x1) / 2.0}]
        } else {
            set core_count [llength [lsearch -all -exact $clocks core_clk]]
            set x [expr {$west + ($index + 0.5) * $settings(north_pin_span) / $core_count}]
        }
        dict lappend scan_groups "spine chain $chain" [list $name $x $band_middle]
        continue
    }
    set net [[$block findBTerm $name] getNet]
    set tile_pin ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $settings(tile_master)} {
                set tile_pin $iterm
            }
        }
    }
    if {$tile_pin eq ""} {
        error "pins: $name reaches no tile pin"
    }
    set box [$tile_pin getBBox]
    dict lappend scan_groups "tile [[$tile_pin getInst] getName]" [list $name \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Free stretches of the north and south edges
# The north edge is free beyond the switch-core pins. The south edge is free only
# under the spine, since the tiles stand on it, and beside the shared pins. Both
# keep a gap to the pins there.
set gap $settings(scan_pin_gap)
set north_x0 [tcl::mathfunc::min {*}[lmap {group range} $north_ranges { lindex $range 0 }]]
set north_x1 [tcl::mathfunc::max {*}[lmap {group range} $north_ranges { lindex $range 1 }]]
lassign $spine_box spine_x0 spine_y0 spine_x1
set core [$block getCoreArea]
set edge_x0 [expr {[microns [$core xMin]] + $gap}]
set edge_x1 [expr {[microns [$core xMax]] - $gap}]
set free [dict create \
    north [list [list $edge_x0 [expr {$north_x0 - $gap}]] [list [expr {$north_x1 + $gap}] $edge_x1]] \
    south [list [list [expr {$spine_x0 + $gap}] [expr {$south_x0 - $gap}]] [list [expr {$south_x1 + $gap}] [expr {$spine_x1 - $gap}]]]]
set edge_y [dict create north $die_height south 0.0]

# Nearest free stretch of a width to a point, as edge, interval index, centre and distance
proc nearest_stretch {free edge_y width x y} {
    set best {}
    dict for {edge intervals} $free {
        set index 0
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x1 - $x0 >= $width} {
                set centre [expr {min(max($x, $x0 + $width / 2.0), $x1 - $width / 2.0)}]
                set distance [expr {abs($centre - $x) + abs([dict get $edge_y $edge] - $y)}]
                if {![llength $best] || $distance < [lindex $best 3]} {
                    set best [list $edge $index $centre $distance]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        error "pins: no free edge stretch $width um wide"
    }
    return $best
}

# Stretches open to a group: the spine's chains take the spine's south edge only
proc group_stretches {free group} {
    if {[string match "spine chain *" $group]} {
        return [dict create south [dict get $free south]]
    }
    return $free
}

# Give each group its stretch, the farthest tile first and the spine's chains last
# The spine's chains reach the band from any stretch, so the tiles take the slots
# nearest their pins. Within a stretch the port nearest the edge takes the slot
# nearest its pins, so that the wires turn toward the edge without crossing.
# Slots alternate between the edge layers and each sits on a free track of its
# layer.
set scan_pitch $settings(scan_pin_pitch)
set order {}
dict for {group ports} $scan_groups {
    set x [expr {[::tcl::mathop::+ {*}[lmap port $ports { lindex $port 1 }]] / [llength $ports]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap port $ports { lindex $port 2 }]] / [llength $ports]}]
    set width [expr {[llength $ports] * $scan_pitch}]
    set distance [lindex [nearest_stretch [group_stretches $free $group] $edge_y $width $x $y] 3]
    lappend order [list $group $x $y $width $distance [string match "spine chain *" $group]]
}
set scan_report {}
foreach item [lsort -integer -index 5 [lsort -real -decreasing -index 4 $order]] {
    lassign $item group x y width
    lassign [nearest_stretch [group_stretches $free $group] $edge_y $width $x $y] edge index centre distance
    set intervals [dict get $free $edge]
    lassign [lindex $intervals $index] x0 x1
    set start [expr {$centre - $width / 2.0}]
    set end [expr {$centre + $width / 2.0}]
    dict set free $edge [lreplace $intervals $index $index [list $x0 [expr {$start - $scan_pitch}]] [list [expr {$end + $scan_pitch}] $x1]]

    set slots {}
    set ports [dict get $scan_groups $group]
    for {set slot 0} {$slot < [llength $ports]} {incr slot} {
        lappend slots [list $slot [expr {$start + ($slot + 0.5) * $scan_pitch}]]
    }
    set slots [lsort -command [list apply {{x a b} {
        expr {abs([lindex $a 1] - $x) < abs([lindex $b 1] - $x) ? -1 : 1}
    }} $x] $slots]
    set ports [lsort -command [list apply {{edge_y a b} {
        expr {abs([lindex $a 2] - $edge_y) < abs([lindex $b 2] - $edge_y) ? -1 : 1}
    }} [dict get $edge_y $edge]] $ports]
    foreach port $ports slot $slots {
        lassign $slot number slot_x
        set layer_name [lindex $layers [expr {$number % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set track [expr {round(double([dbu $slot_x] - $origin) / $step)}]
        while {[dict exists $taken $layer_name,$track]} {
            incr track
        }
        dict set taken $layer_name,$track 1
        set pin_x [microns [expr {$origin + $track * $step}]]
        set pin_y [expr {$edge eq "north" ? $die_height - $settings(north_pin_length) / 2.0 : $settings(north_pin_length) / 2.0}]
        place_pin -pin_name [lindex $port 0] -layer $layer_name -location [list $pin_x $pin_y] \
            -pin_size [list [microns [$layer getWidth]] $settings(north_pin_length)]
        lappend placed [lindex $port 0]
    }
    puts [format "pins: %-18s %2d scan ports on the %s edge, x %.1f to %.1f um, %.1f um from their pins" \
        $group [llength $ports] $edge $start $end $distance]
}

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: ports without a place: [lrange $missing 0 9]"
}

# Place the south pins on tracks
place_pins -hor_layers {M4 M6} -ver_layers $settings(edge_pin_layers) \
    -min_distance $settings(pin_min_distance) -min_distance_in_tracks \
    -exclude left:* -exclude right:*

# Mark the shared pins as placed, as in release 1.1's abstract
foreach {name layer offset} $settings(south_pin_places) {
    foreach pin [[$block findBTerm $name] getBPins] {
        $pin setPlacementStatus PLACED
    }
}

# Record the north stretches for placement
set out [open $layout_dir/pin_ranges.tcl w]
dict for {group range} $north_ranges {
    puts $out [list set north_range($group) $range]
}
close $out

save_stage 2_pins
report_stage 2_pins
