# Tile pins

source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [microns [$die dy]]
set margin 1.0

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

# Put each lane in its own quarter of the east edge, lane 0 north
# The receive reset joins lane 3, the southmost quarter.
set quarter [expr {$die_height / 4.0}]
set placed {}
foreach lane {0 1 2 3} {
    set names [ports_matching [list lane${lane}_*]]
    if {$lane == 3} {
        lappend names rx_rst_n
    }
    set top [expr {$die_height - $lane * $quarter - $margin}]
    set bottom [expr {$die_height - ($lane + 1) * $quarter + $margin}]
    set_io_pin_constraint -region [format "right:%.3f-%.3f" $bottom $top] -pin_names $names
    set placed [concat $placed $names]
    puts [format "pins: lane %d, %d pins, east edge %.1f to %.1f um" $lane [llength $names] $bottom $top]
}

# Give each inner-edge bus a stretch of the west edge, north to south, by pin count
set groups {}
set total 0
foreach {group patterns} $settings(west_pin_groups) {
    set names {}
    foreach name [ports_matching $patterns] {
        if {$name ni $placed} {
            lappend names $name
        }
    }
    lappend groups $group $names
    set placed [concat $placed $names]
    incr total [llength $names]
}
set usable [expr {$die_height - 2 * $margin}]
set top [expr {$die_height - $margin}]
foreach {group names} $groups {
    set length [expr {$usable * [llength $names] / double($total)}]
    set bottom [expr {$top - $length}]
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $bottom $top] -pin_names $names
    puts [format "pins: %-7s %3d pins, west edge %.1f to %.1f um" $group [llength $names] $bottom $top]
    set top $bottom
}

# Check that every port has a side
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: ports without a side: $missing"
}

# Place the pins on M4 and M6 tracks, or copy them from a pin table
if {$settings(pin_table) eq ""} {
    place_pins -hor_layers $settings(pin_layers) -ver_layers M5 \
        -min_distance $settings(pin_min_distance) -min_distance_in_tracks \
        -exclude top:* -exclude bottom:*
} else {
    source $flow_dir/$level/$settings(pin_table)
    if {$pin_table_units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
        error "pins: the pin table is in $pin_table_units units a micron"
    }
    set tech [ord::get_db_tech]
    set listed [dict create]
    foreach row $pin_table {
        lassign $row name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: the pin table names $name, which the netlist lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        dict set listed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} {
            error "pins: port [$bterm getName] is not in the pin table"
        }
    }
    puts "pins: [dict size $listed] pins copied from $settings(pin_table)"
}

save_stage 2_pins
report_stage 2_pins
