# Tile functional ECO

source $::env(FLOW_DIR)/common.tcl
set frozen_dir $::env(FROZEN_LAYOUT)
set ::clock_tree_built 1
read_kit
read_db $frozen_dir/9_finish.odb
set_wire_values
read_constraints
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set start_time [clock seconds]

# Most new registers that one clone of a clock leaf drives; the frozen tree's
# leaves drive 16 to 36 registers
set settings(eco_clock_fanout) 20

# Least distance of a new cell from a gearbox input register
set settings(eco_lane_distance) [expr {[info exists ::env(ECO_LANE_DISTANCE)] ? $::env(ECO_LANE_DISTANCE) : 10.0}]

# Name prefix of the cells and nets that the ECO adds
set settings(eco_prefix) [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]

# Instance or net of the frozen layout by name, or an error
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the frozen layout"
    }
    return $inst
}

proc find_net {name} {
    global eco_net_of
    if {[info exists eco_net_of($name)]} {
        return $eco_net_of($name)
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the frozen layout"
    }
    return $net
}

# Connect a pin to a net, and note both nets as touched
proc connect_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc is_filler {inst} {
    global settings
    foreach pattern $settings(fillers) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Odb name of a new instance, with its brackets escaped as the netlist reader does
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Record where every cell stands
set start_place [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set fillers_before 0
foreach inst [$block getInsts] {
    incr fillers_before [is_filler $inst]
}
puts "eco: frozen layout has [dict size $start_place] cells and $fillers_before fillers"

# Take the fillers out and open an incremental routing session
remove_fillers
global_route -start_incremental

# Read the edit list
source $::env(ECO_EDITS)
set touched [dict create]
puts "eco: edit list has [llength $eco_cells] cells, [llength $eco_registers] registers,\
    [llength $eco_rewires] rewired pins, [llength $eco_dead_cells] cells to remove"

# Create the new nets
foreach name $eco_nets {
    set eco_net_of($name) [odb::dbNet_create $block $name]
}

# Create the new cells and registers and connect them
set new_insts {}
foreach item [concat $eco_cells $eco_registers] {
    lassign $item name master pins
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master [odb_name $name]]
    foreach {pin net} $pins {
        connect_pin $inst $pin [find_net $net]
    }
    lappend new_insts $inst
}
puts "eco: created [llength $new_insts] cells"

# Drive the changed pins of frozen cells from the new cones
foreach item $eco_rewires {
    lassign $item name pin net
    connect_pin [find_inst $name] $pin [find_net $net]
}

# Drive changed outputs through their port buffers
foreach item $eco_port_rewires {
    lassign $item port net
    set port_net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "eco: output $port has no port buffer to rewire"
    }
    connect_pin $buffer A [find_net $net]
}

# Read the scan chains of the frozen layout
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set handle [open $frozen_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
        dict set chains $chain {}
        dict set chain_clock $chain $clock
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
        dict set chain_of [string trim $line] $chain
    }
}
close $handle

# Successor pin of a flop in its chain: the next flop's scan input, or the scan output buffer
proc chain_successor {chain position} {
    global chains
    set flops [dict get $chains $chain]
    if {$position < [llength $flops] - 1} {
        return [[find_inst [lindex $flops [expr {$position + 1}]]] findITerm SI]
    }
    set port_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "eco: scan_out\[$chain\] has no buffer"
}

# Take removed registers out of their chains
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    set flop [$inst getName]
    if {[dict exists $chain_of $flop]} {
        set chain [dict get $chain_of $flop]
        set flops [dict get $chains $chain]
        set position [lsearch -exact $flops $flop]
        set successor [chain_successor $chain $position]
        connect_pin [$successor getInst] [[$successor getMTerm] getName] [[$inst findITerm SI] getNet]
        dict set chains $chain [lreplace $flops $position $position]
        dict unset chain_of $flop
        puts "eco: $flop leaves chain $chain"
    }
}

# Remove the cells that no kept endpoint reaches any more
set removed_count 0
foreach name [concat $eco_dead_cells $eco_removed_registers] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr removed_count
}

# Destroy touched nets left with no load
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco: removed $removed_count cells and $nets_removed nets"

# Start each new cell at the centre of the placed cells it shares nets with
# New cells that meet only new cells take the centre of those, pass by pass.
set location [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $location $neighbour]} {
                    lassign [dict get $location $neighbour] x y
                } elseif {[dict exists $start_place [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set location $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $location $inst]} {
        error "eco: [$inst getName] meets no placed cell"
    }
    $inst setLocation {*}[dict get $location $inst]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every frozen cell is locked, so that the legalizer moves only new cells.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
puts "eco: [llength $new_insts] new cells legalized, [llength $locked] frozen cells held"

# Nearest instance of a list to a point
proc nearest {names x y} {
    set best ""
    set best_distance 1e18
    foreach name $names {
        set inst [find_inst $name]
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Give each new clock pin a clock leaf of its own
# A new register belongs to the leaf of its nearest register of the same clock.
# Hung on that leaf, the new registers overloaded it (up to 146 ps of slew at
# the typical corner, against 60). Each leaf's driver is cloned instead: the
# clone takes the driver's master and input nets, and drives at most
# settings(eco_clock_fanout) new registers, taken in order across the tile, from
# the centre of those registers. No frozen leaf gains a load, and the new
# registers see about the leaf's latency, one level below the same parent.
set leaf_sinks [dict create]
foreach item $eco_clock_hookups {
    lassign $item name pin peers
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set peer [nearest $peers $x $y]
    set leaf [[$peer findITerm CLK] getNet]
    dict lappend leaf_sinks [$leaf getName] [list $inst $pin $x]
}
set clock_clones {}
dict for {leaf_name sinks} $leaf_sinks {
    set leaf [find_net $leaf_name]
    set driver_pin ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_pin $iterm
        }
    }
    if {$driver_pin eq ""} {
        error "eco: the clock leaf $leaf_name has no driving cell"
    }
    set driver [$driver_pin getInst]
    set sinks [lsort -integer -index 2 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $settings(eco_clock_fanout)} {
        set group [lrange $sinks $first [expr {$first + $settings(eco_clock_fanout) - 1}]]
        set index [llength $clock_clones]
        set clone [odb::dbInst_create $block [$driver getMaster] "$settings(eco_prefix)clock_$index"]
        set net [odb::dbNet_create $block "$settings(eco_prefix)clock_net_$index"]
        $net setSigType CLOCK
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                connect_pin $clone [[$iterm getMTerm] getName] $input
            }
        }
        connect_pin $clone [[$driver_pin getMTerm] getName] $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink inst pin
            connect_pin $inst $pin $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            puts "eco: [$inst getName]/$pin on [$net getName], a clone of [$driver getName]"
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        lappend clock_clones $clone
    }
}

# Legalize the clones alone, as the new cells above
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clock_clones $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $clock_clones] clock leaf clones for [llength $eco_clock_hookups] new registers on [dict size $leaf_sinks] leaves"

# Put each new scan register into the chain of its nearest register of the same clock and edge
set outside {}
foreach name $eco_scan_registers {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    set edge [string range $master 0 3]
    set peers [lindex [lsearch -exact -inline -index 0 $eco_clock_hookups $name] 2]
    set candidates {}
    foreach peer $peers {
        set peer_inst [find_inst $peer]
        if {[dict exists $chain_of [$peer_inst getName]] \
                && [string range [[$peer_inst getMaster] getName] 0 3] eq $edge} {
            lappend candidates $peer
        }
    }
    if {![llength $candidates]} {
        lappend outside [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set after [nearest $candidates $x $y]
    set chain [dict get $chain_of [$after getName]]

    # Scan enable from the nearest scan register, through its own buffer tree leaf
    connect_pin $inst SE [[$after findITerm SE] getNet]

    # Insert ahead of that register
    set flops [dict get $chains $chain]
    set position [lsearch -exact $flops [$after getName]]
    connect_pin $inst SI [[$after findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $output
    }
    connect_pin $after SI $output
    dict set chains $chain [linsert $flops $position [$inst getName]]
    dict set chain_of [$inst getName] $chain
    puts "eco: [$inst getName] joins chain $chain ahead of [$after getName]"
}
foreach name $outside {
    puts "eco: WARNING $name stays out of the scan chains"
}

# Write the chains
set report [open $layout_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    if {[llength $flops] > $settings(scan_max_length)} {
        puts "eco: WARNING chain $chain has [llength $flops] flops, over $settings(scan_max_length)"
    }
    puts $report "chain $chain clock [dict get $chain_clock $chain] length [llength $flops]"
    foreach name $flops {
        puts $report "    $name"
    }
}
close $report

# Destroy the wires of every touched net and route them again
proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
set rerouted [destroy_wires [dict keys $touched]]
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
puts "eco: $rerouted nets routed again"

# Time the global routes of the changed logic
estimate_parasitics -global_routing
puts [format "eco: global route WNS %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair the new logic alone
# Frozen cells, and frozen nets that the edit left alone, are dont_touch during
# repair, so that it buffers and sizes only the new logic. Frozen cells stay
# locked until its buffers are legalized.
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched $name]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
# The new scan registers load the scan_enable leaves of their chain neighbours.
# Functional mode holds scan_enable by case analysis, which leaves those nets
# without a slew, so repair sees them with the case lifted, as shift mode does.
unset_case_analysis [get_ports $settings(scan_enable_port)]
repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
set_case_analysis 0 [get_ports $settings(scan_enable_port)]
repair_timing -setup -setup_margin $settings(setup_margin)
unset_dont_use $settings(hold_cells)
repair_timing -hold -hold_margin $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set repaired [dict create]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $start_place [$inst getName]] || [is_filler $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set repaired [$net getName] 1
        }
    }
}
set rerouted [destroy_wires [dict keys $repaired]]
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
estimate_parasitics -global_routing
puts [format "eco: after repair WNS %.1f ps, hold %.1f ps, %d nets of new cells routed again" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $rerouted]

# Route in detail
detailed_route -output_drc $layout_dir/eco_route_drc.rpt
set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows and join the new cells to the supplies
filler_placement $settings(fillers)
global_connect
check_placement

# Count what moved, what was added and what was removed
set moved {}
set kept 0
set added 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        incr added
        continue
    }
    incr kept
    if {[dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
foreach name [lrange $moved 0 19] {
    puts "eco: moved $name"
}
set minutes [expr {([clock seconds] - $start_time) / 60.0}]
set line [format "cells added %d (%d from the patch, %d by repair)  removed %d  moved %d of %d kept  route DRC %s  antennas %d  %.1f min" \
    $added [llength $new_insts] [expr {$added - [llength $new_insts]}] $removed_count [llength $moved] $kept \
    [drc_count $layout_dir/eco_route_drc.rpt] $antennas $minutes]
puts "eco: $line"
set handle [open $layout_dir/eco_summary.txt w]
puts $handle $line
close $handle

# Save before extraction, which drops the router's patches
save_stage 9_finish
write_verilog $layout_dir/link_tile.v
write_verilog -include_pwr_gnd $layout_dir/link_tile_power.v

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/link_tile.spef
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/9_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/9_hold.rpt
report_checks -path_delay max > $layout_dir/9_worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/9_electrical.rpt

# Check the scan_enable tree with its case lifted, as shift mode sees it
unset_case_analysis [get_ports $settings(scan_enable_port)]
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/9_electrical.rpt
set_case_analysis 0 [get_ports $settings(scan_enable_port)]
report_stage eco - [drc_count $layout_dir/eco_route_drc.rpt]
set electrical [open $layout_dir/9_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
puts "eco: $violations slew, capacitance or fanout violations, both cases of scan_enable"

# Time shift mode, which alone times the new links of the chains
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 5 -format end > $layout_dir/eco_shift_hold.rpt
puts [format "eco: shift mode setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Check the lane-input cones
# The cones run from the lane data ports through any logic to the first
# register, the gearbox input registers. No net of theirs may be touched or
# routed again, and no new cell may stand within settings(eco_lane_distance)
# of one of those registers.
set cone_nets [dict create]
set cone_registers [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
    if {[string match {lane*_rx_data*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
    }
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $cone_nets [$net getName]]} continue
    dict set cone_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set cone_registers [$inst getName] [$inst getLocation]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}
set cone_touched {}
foreach name [dict keys [dict merge $touched $repaired]] {
    if {[dict exists $cone_nets $name]} {
        lappend cone_touched $name
    }
}
set units [$block getDbUnitsPerMicron]
set nearest 1e9
set nearest_pair {}
foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]] || [is_filler $inst]} continue
    lassign [$inst getLocation] x y
    dict for {register location} $cone_registers {
        lassign $location register_x register_y
        set distance [expr {hypot($x - $register_x, $y - $register_y) / $units}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_pair [list [$inst getName] $register]
        }
    }
}
puts [format "eco: lane-input cones: %d nets, %d gearbox input registers, %d nets touched, nearest new cell %.1f um (%s)" \
    [dict size $cone_nets] [dict size $cone_registers] [llength $cone_touched] $nearest [join $nearest_pair " to "]]
if {![dict size $cone_registers]} {
    error "eco: no gearbox input register found from the lane data ports"
}
if {[llength $cone_touched]} {
    error "eco: nets of the lane-input cones were touched: [lrange $cone_touched 0 9]"
}
if {$nearest < $settings(eco_lane_distance)} {
    error "eco: a new cell stands [format %.1f $nearest] um from a gearbox input register: $nearest_pair"
}

if {[llength $moved]} {
    error "eco: [llength $moved] frozen cells moved"
}
