# Floorplan and scan check of a placed tile, or floorplan check of the subsystem
# Run by the router on STAGE_DB (.odb or .def), with the flow's environment.
# Exits 1 on any failure, and also when it cannot run.

if {[catch {
    source $::env(FLOW_DIR)/common.tcl
    set stage $::env(STAGE_DB)
    if {![file exists $stage]} {
        error "no database $stage"
    }
    read_kit {slow}
    if {[string match *.def $stage]} {
        read_def $stage
    } else {
        read_db $stage
    }
} message]} {
    puts "check_floorplan: FAIL: cannot run: $message"
    exit 1
}

set block [ord::get_db_block]
set failures 0
set checks 0

# Record one check
proc verdict {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [dbu 0.1]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0} {
    puts "check_floorplan: FAIL: cannot run: nothing is placed in $stage"
    exit 1
}

# Side a pin box faces within an outline
proc facing {box outline} {
    set gaps [list west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}]]
    set best ""
    set least 1e18
    foreach {side gap} $gaps {
        if {$gap < $least} {
            set least $gap
            set best $side
        }
    }
    return [list $best $least]
}

# Clock port behind a clock net
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and output ports that a net reaches through buffers alone
# Repair may put delay cells, buffers or inverter pairs between a flop and the
# next scan input.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list $flops $ports]
}

# Subsystem checks
# The top has its own rules: tiles in two columns facing the die edges, the band
# above them, pins by edge, keep-outs, routing layers and the bumps. The tile's
# checks below are skipped.
if {$level eq "link_subsystem"} {
    set tech [ord::get_db_tech]
    set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $settings(tile_master)} {
            lappend tiles $inst
        }
    }
    verdict "tile count" [expr {[llength $tiles] == 8}] "[llength $tiles] instances of $settings(tile_master)"

    # Check each tile's column, orientation by pin boxes, and lane gap
    set columns [dict create east {} west {}]
    foreach inst $tiles {
        set box [$inst getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2.0 > $die_mid_x ? "east" : "west"}]
        dict lappend columns $column $inst
        set lane_sum 0.0
        set lane_count 0
        set inner_sum 0.0
        set inner_count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
            if {[string match lane* [[$iterm getMTerm] getName]]} {
                set lane_sum [expr {$lane_sum + $x}]
                incr lane_count
            } else {
                set inner_sum [expr {$inner_sum + $x}]
                incr inner_count
            }
        }
        set lane_side [expr {$lane_sum / max($lane_count, 1) > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
        set inner_side [expr {$inner_sum / max($inner_count, 1) > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
        set gap [expr {$column eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
        set ok [expr {$lane_side eq $column && $inner_side ne $column && $gap <= [dbu [expr {$settings(lane_gap) + 0.1}]]}]
        verdict "tile [$inst getName]" $ok [format "%s column, %s, lane pins %s, inner pins %s, %.3f um from the die edge" \
            $column [$inst getOrient] $lane_side $inner_side [microns $gap]]
    }

    # Check the channels in each column, and the band above the tiles
    set band_y0 [$die yMin]
    dict for {column insts} $columns {
        set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
        set channels {}
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            lappend channels [expr {[[[lindex $sorted $i] getBBox] yMin] - [[[lindex $sorted [expr {$i - 1}]] getBBox] yMax]}]
        }
        set widest [tcl::mathfunc::max -1 {*}$channels]
        set narrowest [tcl::mathfunc::min 1e9 {*}$channels]
        verdict "channels $column" [expr {[llength $sorted] == 4 && $narrowest >= 0 && $widest <= [dbu 10.0]}] \
            [format "%d tiles, channels %.3f to %.3f um" [llength $sorted] [microns $narrowest] [microns $widest]]
        foreach inst $insts {
            set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
        }
    }
    set band_height [microns [expr {[$die yMax] - $band_y0}]]
    verdict "band" [expr {$band_height >= 0.9 * $settings(band_height)}] [format "%.3f um above the tiles" $band_height]
    set spine_x0 [$die xMin]
    set spine_x1 [$die xMax]
    foreach inst [dict get $columns west] {
        set spine_x0 [expr {max($spine_x0, [[$inst getBBox] xMax])}]
    }
    foreach inst [dict get $columns east] {
        set spine_x1 [expr {min($spine_x1, [[$inst getBBox] xMin])}]
    }
    set spine_width [microns [expr {$spine_x1 - $spine_x0}]]
    verdict "spine" [expr {abs($spine_width - $settings(spine_width)) <= 0.1 * $settings(spine_width)}] \
        [format "%.3f um wide" $spine_width]

    # Check keep-outs: no standard cell within the halo of a tile
    set halo [dbu [expr {$settings(macro_halo) - 0.01}]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach tile $tiles {
            set keep [$tile getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr intruders
                break
            }
        }
    }
    verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $settings(macro_halo) um of a tile"

    # Check the stations and band registers lie in the band
    set outside 0
    set stations 0
    foreach inst [$block getInsts] {
        if {![string match u_?x_station* [$inst getName]] && ![string match u_band_port* [$inst getName]]} continue
        incr stations
        if {[[$inst getBBox] yMin] < $band_y0} {
            incr outside
        }
    }
    verdict "stations in band" [expr {$stations > 0 && $outside == 0}] "$outside of $stations station cells below the band"

    # Scan output gate on a net, entered at its data input or output, or NULL
    # The gate's enable input leads to the scan_enable tree, which is never followed.
    proc scan_gate_at {iterm} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::settings(scan_out_gate)
            || ![string match scan_out_*_gate [$inst getName]]
            || [[$iterm getMTerm] getName] ni {A Y}} {
            return NULL
        }
        return $inst
    }

    # Tile pin that a port's net reaches, through port, repair and hold buffers
    # and the scan output gates
    proc tile_pin_behind {net master} {
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {$current eq "NULL" || [dict exists $seen $current]} continue
            dict set seen $current 1
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq $master} {
                    return $iterm
                }
                if {[scan_gate_at $iterm] ne "NULL"} {
                    lappend queue [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
                    continue
                }
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
        return ""
    }

    # Scan inputs and output ports that a chain's net reaches, through buffers and
    # from a gate's data input to its output
    proc chain_loads {net} {
        lassign [scan_loads $net] flops ports
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {$current eq "NULL" || [dict exists $seen $current]} continue
            dict set seen $current 1
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[scan_gate_at $iterm] ne "NULL"} {
                    lassign [scan_loads [[$inst findITerm Y] getNet]] gated_flops gated_ports
                    lappend flops {*}$gated_flops
                    lappend ports {*}$gated_ports
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        return [list $flops $ports]
    }

    # Check pin sides: lane pins beside their tile pin, the switch core and ring host north, the rest south
    set wrong {}
    set scan_ports {}
    set north_x [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        lassign [facing $box $die] side gap
        set lane 0
        foreach pattern $settings(lane_edge_patterns) {
            if {[string match $pattern $name]} {
                set lane 1
            }
        }
        set north [expr {[regexp {^port([0-7])_(rx_tlp|tx_tlp|credit|link)_} $name -> port]}]
        if {[string match ring_request_* $name] || [string match ring_response_* $name]} {
            set north 1
            set port ring
        }
        if {$lane} {
            set tile_pin [tile_pin_behind [$bterm getNet] $settings(tile_master)]
            if {$tile_pin eq ""} {
                lappend wrong "$name reaches no tile"
                continue
            }
            set target [$tile_pin getBBox]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$target yMin] + [$target yMax]) / 2)}]
            set expected [expr {([$target xMin] + [$target xMax]) / 2.0 > $die_mid_x ? "east" : "west"}]
            if {$side ne $expected || $gap > $tolerance || $dy > [dbu 1.0]} {
                lappend wrong "$name $side [format %.3f [microns $dy]]"
            }
        } elseif {$north} {
            if {$side ne "north" || $gap > $tolerance} {
                lappend wrong "$name $side"
            }
            dict lappend north_x $port [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
            if {$side ni {north south} || $gap > $tolerance} {
                lappend wrong "$name $side"
            }
            lappend scan_ports $name $chain $box
        } elseif {$side ne "south" || $gap > $tolerance || [$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
            lappend wrong "$name $side"
        }
    }
    verdict "pin sides" [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

    # Check each port's north pins form one stretch, the stretches apart, all within the span
    set ranges {}
    dict for {port xs} $north_x {
        lappend ranges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $port]
    }
    set ranges [lsort -index 0 -integer $ranges]
    set overlaps 0
    for {set i 1} {$i < [llength $ranges]} {incr i} {
        if {[lindex $ranges $i 0] <= [lindex $ranges [expr {$i - 1}] 1]} {
            incr overlaps
        }
    }
    set span [microns [expr {[lindex $ranges end 1] - [lindex $ranges 0 0]}]]
    verdict "north groups" [expr {$overlaps == 0 && $span <= 1.05 * $settings(north_pin_span)}] \
        [format "%d groups over %.1f um, %d interleaved, west to east %s" [llength $ranges] $span $overlaps \
            [lmap range $ranges { lindex $range 2 }]]

    # Check each scan port: a tile's reaches its own tile pin within the reach, a
    # spine chain's lies on the spine's south edge
    set far {}
    set farthest 0.0
    set spine_ports 0
    set spine_off {}
    foreach {name chain box} $scan_ports {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$chain >= $settings(scan_first_chain)} {
            incr spine_ports
            if {[lindex [facing $box $die] 0] ne "south" || [$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
                lappend spine_off $name
            }
            continue
        }
        set port [expr {$chain / $settings(tile_scan_chains)}]
        set local [expr {$chain % $settings(tile_scan_chains)}]
        set tile_pin [tile_pin_behind [[$block findBTerm $name] getNet] $settings(tile_master)]
        set expected "[format $settings(tile_instance) $port]/[regsub {\[[0-9]+\]} $name "\[$local\]"]"
        if {$tile_pin eq "" || "[[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName]" ne $expected} {
            lappend far "$name does not reach $expected"
            continue
        }
        set target [$tile_pin getBBox]
        set distance [microns [expr {abs($x - ([$target xMin] + [$target xMax]) / 2) + abs($y - ([$target yMin] + [$target yMax]) / 2)}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $settings(scan_pin_reach)} {
            lappend far [format "%s %.1f um from %s" $name $distance $expected]
        }
    }
    verdict "scan ports" [expr {[llength $scan_ports] > 0 && ![llength $far]}] \
        [format "%d ports, a tile's at most %.1f um from its pin (reach %.0f) %s" [expr {[llength $scan_ports] / 3}] \
            $farthest $settings(scan_pin_reach) [lrange $far 0 3]]
    verdict "spine scan ports" [expr {$spine_ports > 0 && ![llength $spine_off]}] \
        [format "%d on the spine's south edge, %d off it %s" [expr {$spine_ports - [llength $spine_off]}] \
            [llength $spine_off] [lrange $spine_off 0 3]]

    # Trace each spine chain from its scan input
    set on_chain [dict create]
    set chain $settings(scan_first_chain)
    foreach expected_clock $settings(scan_chain_clocks) {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set clocks [dict create]
        set last ""
        set problem ""
        set reached 0
        while {$net ne "NULL" && $problem eq ""} {
            lassign [chain_loads $net] flops ports
            if {[llength $flops] > 1} {
                set problem "net [$net getName] feeds [llength $flops] scan inputs"
            } elseif {[llength $flops] == 1} {
                set inst [lindex $flops 0]
                if {[dict exists $on_chain $inst]} {
                    set problem "[$inst getName] is on two chains or a loop"
                    break
                }
                dict set on_chain $inst $chain
                incr length
                dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
                set last $inst
                set net [[$inst findITerm QN] getNet]
            } else {
                set reached [expr {"scan_out\[$chain\]" in $ports}]
                break
            }
        }
        if {$problem eq "" && !$reached} {
            set problem "does not reach scan_out\[$chain\]"
        }
        if {$problem eq "" && $length > $settings(scan_max_length)} {
            set problem "$length flops, over $settings(scan_max_length)"
        }
        if {$problem eq "" && $length == 0} {
            set problem "holds no flop"
        }
        if {$problem eq "" && ([dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne $expected_clock)} {
            set problem "clocks [dict keys $clocks], expected $expected_clock"
        }
        if {$problem eq "" && $last ne ""} {
            foreach pattern $settings(sync_first_stage) {
                if {[string match $pattern [plain_name $last]]} {
                    set problem "ends on synchronizer first stage [$last getName]"
                }
            }
        }
        verdict "scan chain $chain" [expr {$problem eq ""}] \
            [expr {$problem eq "" ? "$length flops on $expected_clock" : $problem}]
        incr chain
    }

    # Check that every scan output is driven through its gate, whose enable input
    # comes from the scan_enable port through buffers alone
    set ungated {}
    set outputs 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        incr outputs
        set net [$bterm getNet]
        set gate NULL
        for {set depth 0} {$depth < 8 && $net ne "NULL" && $gate eq "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} break
            set gate [scan_gate_at $driver]
            set inst [$driver getInst]
            set net [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [[$inst findITerm A] getNet] : "NULL"}]
        }
        set enable_port ""
        if {$gate ne "NULL"} {
            set net [[$gate findITerm B] getNet]
            for {set depth 0} {$depth < 32 && $net ne "NULL" && $enable_port eq ""} {incr depth} {
                foreach port [$net getBTerms] {
                    set enable_port [$port getName]
                }
                set next "NULL"
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                        set next [[$inst findITerm A] getNet]
                    }
                }
                set net $next
            }
        }
        if {$gate eq "NULL" || $enable_port ne $settings(scan_enable_port)} {
            lappend ungated [$bterm getName]
        }
    }
    verdict "scan output gates" [expr {$outputs > 0 && ![llength $ungated]}] \
        "[expr {$outputs - [llength $ungated]}] of $outputs scan outputs gated by $settings(scan_enable_port) [lrange $ungated 0 3]"

    # Check that every scan flop of the spine is on a chain
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
            incr missing
        }
    }
    verdict "scan coverage" [expr {$missing == 0 && [dict size $on_chain] > 0}] \
        "$missing scan flops on no chain, [dict size $on_chain] on chains"

    # Check routing layers: nothing above M7, and only M7 over the tiles
    set top_level [[$tech findLayer $settings(max_layer)] getRoutingLevel]
    set inset [dbu $settings(tile_blockage_inset)]
    set high 0
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        set is_high 0
        set is_over 0
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set level_number [[$shape getTechLayer] getRoutingLevel]
            if {$level_number > $top_level} {
                set is_high 1
            }
            if {$level_number < $top_level} {
                foreach tile $tiles {
                    set keep [$tile getBBox]
                    if {[$shape xMax] > [$keep xMin] + $inset && [$shape xMin] < [$keep xMax] - $inset
                        && [$shape yMax] > [$keep yMin] + $inset && [$shape yMin] < [$keep yMax] - $inset} {
                        set is_over 1
                    }
                }
            }
        }
        incr high $is_high
        incr over $is_over
    }
    verdict "routing layers" [expr {$settings(max_layer) eq "M7" && $high == 0 && $over == 0}] \
        "signals up to $settings(max_layer), $high nets above, $over nets under M7 over a tile"

    # Check the bumps lie on their net's M9 straps
    set bump_file [file join $layout_dir bumps.txt]
    set missed 0
    set bumps [dict create]
    if {[file exists $bump_file]} {
        set handle [open $bump_file]
        foreach line [split [read $handle] \n] {
            if {[llength $line] != 4} continue
            lassign $line net_name layer_name x y
            dict incr bumps $net_name
            set net [$block findNet $net_name]
            set hit 0
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                        if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                            set hit 1
                        }
                    }
                }
            }
            if {!$hit} {
                incr missed
            }
        }
        close $handle
    }
    verdict "bumps" [expr {[dict size $bumps] == 2 && $missed == 0}] \
        "[dict get [dict merge {VDD 0 VSS 0} $bumps] VDD] VDD and [dict get [dict merge {VDD 0 VSS 0} $bumps] VSS] VSS in $bump_file, $missed off their straps"

    puts "check_floorplan: $checks checks, $failures failed"
    if {$failures} {
        puts "check_floorplan: FAIL"
        exit 1
    }
    puts "check_floorplan: PASS"
    exit 0
}

# Check utilization: standard cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low [expr {$settings(utilization) - 0.02}]
set high [expr {$settings(utilization) + $settings(check_utilization_growth)}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (allowed %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Check the outline: a strip of the set aspect, within 10%
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $settings(aspect)) <= 0.1 * $settings(aspect)}] \
    [format "%.3f x %.3f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]

# Check keep-outs: no standard cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [dbu $settings(macro_halo)]
set intruders 0
set example ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            set example "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] by [$macro getName]"
            break
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $settings(macro_halo) um of a macro $example"

# Check pin sides, lane quarters and pin layers
set wrong_side {}
set wrong_quarter {}
set wrong_layer {}
set unplaced {}
set quarter [expr {[$die dy] / 4.0}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    set lane_edge 0
    foreach pattern $settings(lane_edge_ports) {
        if {[string match $pattern $name]} {
            set lane_edge 1
        }
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $settings(pin_layers)} {
                lappend wrong_layer "$name on $layer"
            }
            lassign [facing $box $die] side gap
            set expected [expr {$lane_edge ? "east" : "west"}]
            if {$side ne $expected || $gap > $tolerance} {
                lappend wrong_side "$name $side"
            }
            if {[regexp {^lane([0-3])_} $name -> lane]} {
                set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set top [expr {[$die yMax] - $lane * $quarter}]
                if {$middle > $top || $middle < $top - $quarter} {
                    lappend wrong_quarter $name
                }
            }
        }
    }
}
verdict pins-placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict pin-sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict lane-quarters [expr {![llength $wrong_quarter]}] "[llength $wrong_quarter] lane pins outside their quarter [lrange $wrong_quarter 0 4]"
verdict pin-layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $settings(pin_layers) [lrange $wrong_layer 0 4]"

# Check macro orientation from the placed pin boxes
# Elastic-buffer RAMs face west and stand flush with the north (lanes 0, 1) or
# south edge (lanes 2, 3); replay RAMs lie along the strip, flush with an edge,
# pins facing the channel between them and read data at the east end.
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    set sides {}
    set read_sum 0.0
    set read_count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        dict incr sides [lindex [facing $pin $box] 0]
        if {[string match rd_out* [[$iterm getMTerm] getName]] || [string match rdata_out* [[$iterm getMTerm] getName]]} {
            set read_sum [expr {$read_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr read_count
        }
    }
    set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set north_gap [expr {[$core yMax] - [$box yMax]}]
    set south_gap [expr {[$box yMin] - [$core yMin]}]
    set flush [expr {$north_gap <= $tolerance ? "north" : ($south_gap <= $tolerance ? "south" : "none")}]
    set orient [$macro getOrient]
    if {$master eq $settings(eb_ram_master)} {
        set ok [expr {$pin_side eq "west" && $flush ne "none"}]
        verdict "macro [plain_name $macro]" $ok "$orient, pins facing $pin_side, flush $flush"
    } else {
        set read_x [expr {$read_count ? $read_sum / $read_count : 0}]
        set read_east [expr {$read_x > ([$box xMin] + [$box xMax]) / 2.0}]
        set turned [expr {[$box dx] > [$box dy]}]
        set inward [expr {($flush eq "north" && $pin_side eq "south") || ($flush eq "south" && $pin_side eq "north")}]
        verdict "macro [plain_name $macro]" [expr {$turned && $inward && $read_east}] \
            "$orient, pins facing $pin_side, flush $flush, read data [expr {$read_east ? "east" : "west"}]"
    }
}

# Trace each chain from its scan input
set on_chain [dict create]
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
    set expected_clock [lindex $settings(scan_chain_clocks) $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks [dict create]
    set last ""
    set problem ""
    set reached 0
    while {$net ne "NULL" && $problem eq ""} {
        lassign [scan_loads $net] flops ports
        if {[llength $flops] > 1} {
            set problem "net [$net getName] feeds [llength $flops] scan inputs"
        } elseif {[llength $flops] == 1} {
            set inst [lindex $flops 0]
            if {[dict exists $on_chain $inst]} {
                set problem "[$inst getName] is on two chains or a loop"
                break
            }
            dict set on_chain $inst $chain
            incr length
            dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
            set last $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set reached [expr {"scan_out\[$chain\]" in $ports}]
            break
        }
    }
    if {$problem eq "" && !$reached} {
        set problem "does not reach scan_out\[$chain\]"
    }
    if {$problem eq "" && $length > $settings(scan_max_length)} {
        set problem "$length flops, over $settings(scan_max_length)"
    }
    if {$problem eq "" && $length == 0} {
        set problem "holds no flop"
    }
    if {$problem eq "" && ([dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne $expected_clock)} {
        set problem "clocks [dict keys $clocks], expected $expected_clock"
    }
    if {$problem eq "" && $last ne ""} {
        foreach pattern $settings(sync_first_stage) {
            if {[string match $pattern [plain_name $last]]} {
                set problem "ends on synchronizer first stage [$last getName]"
            }
        }
    }
    verdict "scan chain $chain" [expr {$problem eq ""}] \
        [expr {$problem eq "" ? "$length flops on $expected_clock" : $problem}]
}

# Check that every scan flop is on a chain
set missing 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
        incr missing
    }
}
verdict "scan coverage" [expr {$missing == 0}] "$missing scan flops on no chain, [dict size $on_chain] on chains"

# Check routing layers: the flow's range, and no signal wire above it
set layer_ok [expr {$settings(min_layer) eq "M2" && $settings(max_layer) eq "M6"}]
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $settings(max_layer)] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
verdict "routing layers" [expr {$layer_ok && $high_wires == 0}] \
    "signals on $settings(min_layer) to $settings(max_layer), $high_wires nets above"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
    puts "check_floorplan: FAIL"
    exit 1
}
puts "check_floorplan: PASS"
