# Floorplan and scan check of a placed tile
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
