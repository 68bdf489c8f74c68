# Spare cells

# Centre of an instance in microns
proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers that take the keep-out ports first, through any logic
proc spare_keepout_registers {} {
    global settings
    set block [ord::get_db_block]
    set seen [dict create]
    set registers [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        foreach pattern $settings(spare_keepout_ports) {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
            }
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set registers $inst 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return [dict keys $registers]
}

# Straight distance from a point to the nearest of a flat list of points
proc spare_nearest {x y points} {
    set best 1e9
    foreach {px py} $points {
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Whether a cluster may stand at a point
# The point must lie on a row, clear of macros with their halo, of placement
# blockages and of the keep-out, with room for the cluster's own spread.
proc spare_point_free {x y keepout_points obstacles} {
    global settings
    set on_row 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    set reach [expr {$settings(spare_keepout) + $settings(spare_spread)}]
    return [expr {[spare_nearest $x $y $keepout_points] >= $reach}]
}

# Nearest free point to a grid point, searched in rings 1 um apart
proc spare_cluster_point {x y keepout_points obstacles} {
    global settings
    if {[spare_point_free $x $y $keepout_points $obstacles]} {
        return [list $x $y]
    }
    for {set radius 1} {$radius <= $settings(spare_search)} {incr radius} {
        set steps [expr {8 * $radius}]
        for {set step 0} {$step < $steps} {incr step} {
            set angle [expr {2.0 * acos(-1) * $step / $steps}]
            set px [expr {$x + $radius * cos($angle)}]
            set py [expr {$y + $radius * sin($angle)}]
            if {[spare_point_free $px $py $keepout_points $obstacles]} {
                return [list $px $py]
            }
        }
    }
    return {}
}

# Start point of a cluster's nth cell
# Cells start 2.4 um apart in four columns and every other row, so that the
# cluster's tie net and pins do not crowd one spot of the routing.
proc spare_slot {x y slot} {
    return [list [expr {$x + ($slot % 4) * 2.4 - 3.6}] [expr {$y + ($slot / 4) * 0.54 - 1.6}]]
}

# Create one spare instance near a point
proc spare_instance {master_name name x y} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "spares: an instance $name exists already"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie every signal input of an instance to a net
proc spare_tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        $iterm connect $net
    }
}

# Box of a named area in microns: the core, or a box the floorplan recorded
proc spare_area {name} {
    if {$name eq "core"} {
        set core [[ord::get_db_block] getCoreArea]
        return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    }
    upvar #0 ${name}_box box
    if {![info exists box]} {
        error "spares: no box recorded for area $name"
    }
    return $box
}

# Create the spare cells over the named areas
# Each cluster holds the gate groups of settings(spare_groups) on one tie cell;
# a group with a period of N stands in every Nth cluster, checkerwise. The spare
# flops are shared out among the clusters by the core-clock registers nearest
# each. With legalize set, the new cells are legalized into free sites with
# every other cell held.
proc place_spares {areas {legalize 1}} {
    global settings
    set block [ord::get_db_block]

    # Collect obstacles and the keep-out
    set obstacles {}
    set clearance [expr {$settings(macro_halo) + $settings(spare_spread)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box yMin]] - $clearance}] \
            [expr {[microns [$box xMax]] + $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [expr {[microns [$box xMin]] - $settings(spare_spread)}] \
            [expr {[microns [$box yMin]] - $settings(spare_spread)}] \
            [expr {[microns [$box xMax]] + $settings(spare_spread)}] [expr {[microns [$box yMax]] + $settings(spare_spread)}]]
    }
    set keepout_points {}
    foreach inst [spare_keepout_registers] {
        lappend keepout_points {*}[spare_centre $inst]
    }
    puts "spares: [expr {[llength $keepout_points] / 2}] registers with a keep-out of $settings(spare_keepout) um"

    # Lay the cluster grid over each area
    lassign $settings(spare_pitch) pitch_x pitch_y
    set clusters {}
    foreach area $areas {
        lassign [spare_area $area] x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
        set rows [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
                set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
                set point [spare_cluster_point $x $y $keepout_points $obstacles]
                if {![llength $point]} {
                    puts [format "spares: no free point within %d um of (%.1f, %.1f), cluster left out" \
                        $settings(spare_search) $x $y]
                    continue
                }
                lappend clusters [list {*}$point [expr {$column + $row}]]
            }
        }
    }

    # Share the spare flops out by the core-clock registers nearest each cluster
    set registers [lmap cell [all_registers -clock [get_clocks $settings(spare_clock)] -cells] { sta::sta_to_db_inst $cell }]
    set total [expr {max(1, round(double([llength $registers]) / $settings(spare_flop_ratio)))}]
    set nearest_count [lrepeat [llength $clusters] 0]
    foreach inst $registers {
        lassign [spare_centre $inst] x y
        set best 0
        set best_distance 1e9
        set index 0
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset nearest_count $best [expr {[lindex $nearest_count $best] + 1}]
    }
    set flops {}
    set remainders {}
    set given 0
    set index 0
    foreach count $nearest_count {
        set share [expr {double($count) * $total / max(1, [llength $registers])}]
        lappend flops [expr {int($share)}]
        lappend remainders [list $index [expr {$share - int($share)}]]
        incr given [expr {int($share)}]
        incr index
    }
    foreach item [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $total} break
        set index [lindex $item 0]
        lset flops $index [expr {[lindex $flops $index] + 1}]
        incr given
    }
    puts "spares: [llength $registers] registers on $settings(spare_clock), $total spare flops"

    # Find the clock and scan enable nets of the spare flops
    set clock_net [[$block findBTerm $settings(spare_clock_port)] getNet]
    set enable_count [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            dict incr enable_count $net
        }
    }
    set enable_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_count] 0]
    if {$clock_net eq "NULL" || $enable_net eq ""} {
        error "spares: no clock net on $settings(spare_clock_port) or no scan enable net"
    }

    # Build each cluster
    set created {}
    set index 0
    foreach cluster $clusters {
        lassign $cluster x y parity
        set slot 0
        set tie [spare_instance $settings(spare_tie) spare_${index}_tie $x $y]
        lappend created $tie
        set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        foreach {group masters count period} $settings(spare_groups) {
            if {$parity % $period} continue
            for {set unit 0} {$unit < $count} {incr unit} {
                set part 0
                foreach master $masters {
                    incr slot
                    set name spare_${index}_${group}_${unit}
                    if {[llength $masters] > 1} {
                        append name _$part
                    }
                    set inst [spare_instance $master $name \
                        {*}[spare_slot $x $y $slot]]
                    spare_tie_inputs $inst $tie_net
                    $inst setDoNotTouch 1
                    lappend created $inst
                    incr part
                }
            }
        }
        for {set unit 0} {$unit < [lindex $flops $index]} {incr unit} {
            incr slot
            set inst [spare_instance $settings(spare_flop) spare_${index}_flop_${unit} \
                {*}[spare_slot $x $y $slot]]
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm CLK] connect $clock_net
            lappend created $inst
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
        incr index
    }
    global_connect
    puts "spares: [llength $created] cells in [llength $clusters] clusters"

    # Legalize the new cells alone
    if {$legalize} {
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        check_placement

        # Hold the spares where they are
        # Later legalizations would otherwise shift them for repair buffers, and
        # the keep-out is kept with a margin of only a few sites.
        foreach inst $created {
            $inst setPlacementStatus FIRM
        }
        set faults [check_spares {} 0]
        if {$faults} {
            error "spares: $faults faults in the new spare cells"
        }
    }
}

# Check the spare cells and report their spread
# Zones are given as name and box in microns. Unless the chains are stitched,
# the flops' scan input and output are not checked. Returns the count of faults.
proc check_spares {zones {stitched 1}} {
    global settings
    set block [ord::get_db_block]
    set faults 0
    set group_names {}
    foreach {group masters count period} $settings(spare_groups) {
        lappend group_names $group
    }

    # Sort the spares
    set spares [dict create]
    set ties {}
    set flops {}
    set all {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        lappend all $inst
        if {[regexp {^spare_[0-9]+_tie$} $name]} {
            lappend ties $inst
        } elseif {[regexp {^spare_[0-9]+_flop_[0-9]+$} $name]} {
            lappend flops $inst
        } elseif {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+(_[0-9]+)?$} $name -> group] && $group in $group_names} {
            dict lappend spares $group $inst
        } else {
            puts "spares: FAIL $name is no known spare"
            incr faults
        }
    }

    # Count by group and zone
    set zone_names [dict keys $zones]
    puts [format "spares: %-10s %s %7s" group [join [lmap zone $zone_names { format %7s $zone }] " "] total]
    set table {}
    foreach group $group_names {
        lappend table $group [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}]
    }
    lappend table flop $flops tie $ties
    foreach {group insts} $table {
        set counts [dict create]
        foreach zone $zone_names {
            dict set counts $zone 0
        }
        foreach inst $insts {
            lassign [spare_centre $inst] x y
            dict for {zone box} $zones {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    dict incr counts $zone
                    break
                }
            }
        }
        puts [format "spares: %-10s %s %7d" $group [join [lmap zone $zone_names { format %7d [dict get $counts $zone] }] " "] [llength $insts]]
        if {$group ne "tie" && [llength $insts] == 0} {
            puts "spares: FAIL no spare of group $group"
            incr faults
        }
        dict for {zone count} $counts {
            if {$count == 0 && $group ne "flop"} {
                puts "spares: FAIL no spare of group $group in zone $zone"
                incr faults
            }
        }
    }

    # Check the gates: held, inputs tied low, outputs open
    set tie_nets [dict create]
    foreach tie $ties {
        if {![$tie isDoNotTouch]} {
            puts "spares: FAIL tie [$tie getName] is not dont_touch"
            incr faults
        }
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [$iterm getNet] 1
            }
        }
    }
    set gate_faults 0
    dict for {group insts} $spares {
        foreach inst $insts {
            set problems {}
            if {![$inst isDoNotTouch]} {
                lappend problems "not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![dict exists $tie_nets $net])} {
                    lappend problems "input $pin not tied"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend problems "output $pin drives [$net getName]"
                }
            }
            if {[llength $problems]} {
                incr gate_faults
                if {$gate_faults <= 10} {
                    puts "spares: FAIL [$inst getName]: [join $problems {, }]"
                }
            }
        }
    }
    incr faults $gate_faults

    # Check the flops: free, data tied, clocked by the core clock, in a chain
    set clocked [dict create]
    foreach cell [all_registers -clock [get_clocks $settings(spare_clock)] -cells] {
        dict set clocked [sta::sta_to_db_inst $cell] 1
    }
    set flop_faults 0
    foreach inst $flops {
        set problems {}
        if {[$inst isDoNotTouch]} {
            lappend problems "dont_touch"
        }
        if {[[$inst getMaster] getName] ne $settings(spare_flop)} {
            lappend problems "master [[$inst getMaster] getName]"
        }
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![dict exists $tie_nets $data]} {
            lappend problems "D not tied"
        }
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            lappend problems "SE open"
        }
        if {![dict exists $clocked $inst]} {
            lappend problems "not clocked by $settings(spare_clock)"
        }
        if {$stitched} {
            set scan_in [[$inst findITerm SI] getNet]
            set scan_out [[$inst findITerm QN] getNet]
            if {$scan_in eq "NULL" || [llength [$scan_in getITerms]] + [llength [$scan_in getBTerms]] < 2} {
                lappend problems "SI open"
            }
            if {$scan_out eq "NULL" || [llength [$scan_out getITerms]] + [llength [$scan_out getBTerms]] < 2} {
                lappend problems "QN open"
            }
        }
        if {[llength $problems]} {
            incr flop_faults
            if {$flop_faults <= 10} {
                puts "spares: FAIL [$inst getName]: [join $problems {, }]"
            }
        }
    }
    incr faults $flop_faults
    puts "spares: $gate_faults gate faults, $flop_faults flop faults"

    # Check the keep-out
    set keepout [spare_keepout_registers]
    if {[llength $settings(spare_keepout_ports)] && ![llength $keepout]} {
        puts "spares: FAIL no register found behind $settings(spare_keepout_ports)"
        incr faults
    }
    set nearest 1e9
    set nearest_pair {}
    foreach register $keepout {
        lassign [spare_centre $register] rx ry
        foreach inst $all {
            lassign [spare_centre $inst] x y
            set distance [expr {hypot($x - $rx, $y - $ry)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_pair [list [$inst getName] [$register getName]]
            }
        }
    }
    if {[llength $keepout]} {
        set verdict [expr {$nearest >= $settings(spare_keepout) ? "PASS" : "FAIL"}]
        puts [format "spares: %s keep-out: %d registers, nearest spare %.1f um (%s), limit %.1f um" \
            $verdict [llength $keepout] $nearest [join $nearest_pair " to "] $settings(spare_keepout)]
        if {$verdict eq "FAIL"} {
            incr faults
        }
    }

    # Measure each register's distance to the nearest spare of each group
    # Each kind's worst figure is reported; the limit holds for each group of
    # kinds that can stand in for one another.
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
        lappend registers $inst [spare_centre $inst]
    }
    dict set spares flop $flops
    set nearest [dict create]
    foreach group [concat $group_names flop] {
        set points {}
        foreach inst [dict get $spares $group] {
            lappend points {*}[spare_centre $inst] $inst
        }
        set worst -1.0
        foreach {register centre} $registers {
            if {$group eq "flop" && ![dict exists $clocked $register]} continue
            lassign $centre rx ry
            set best 1e9
            set best_spare ""
            foreach {x y inst} $points {
                set distance [expr {abs($x - $rx) + abs($y - $ry)}]
                if {$distance < $best} {
                    set best $distance
                    set best_spare $inst
                }
            }
            dict set nearest $register $group [list $best $best_spare]
            if {$best > $worst} {
                set worst $best
                set worst_pair [list [$register getName] [expr {$best_spare eq "" ? "none" : [$best_spare getName]}]]
            }
        }
        if {$worst >= 0} {
            puts [format "spares: worst distance %-12s %6.1f um, register %s to %s" $group $worst {*}$worst_pair]
        }
    }
    foreach {name kinds} $settings(spare_distance_groups) {
        set worst -1.0
        foreach {register centre} $registers {
            set best 1e9
            foreach kind $kinds {
                lassign [dict get $nearest $register $kind] distance inst
                if {$distance < $best} {
                    set best $distance
                    set best_pair [list [$register getName] [expr {$inst eq "" ? "none" : [$inst getName]}]]
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_pair $best_pair
            }
        }
        set verdict [expr {$worst <= $settings(spare_distance) ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
        puts [format "spares: %s worst distance of group %-10s (%s) %6.1f um, register %s to %s" \
            $verdict $name [join $kinds " "] $worst {*}$worst_pair]
    }
    puts "spares: [expr {[llength $registers] / 2}] registers measured, Manhattan between cell centres, limit $settings(spare_distance) um"
    return $faults
}
