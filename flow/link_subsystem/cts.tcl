# Subsystem clock trees

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/link_subsystem/budgets.tcl
open_stage 4_place
apply_repair_settings
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
estimate_parasitics -placement

# Net of a port, which must exist
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "cts: port $name has no net"
    }
    return $net
}

# Take the tiles' core clock pins off the port's net
# The tiles get a branch of their own, so that their pins can lead the
# stations by the tile's own clock latency (see below).
set core_net [port_net core_clk]
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(tile_master)} continue
    set iterm [$inst findITerm $settings(tile_core_clock_pin)]
    if {[$iterm getNet] ne $core_net} {
        error "cts: [$inst getName]/$settings(tile_core_clock_pin) is not on core_clk"
    }
    $iterm disconnect
    lappend tile_pins $iterm
}
puts "cts: [llength $tile_pins] tile core clock pins taken off for their own branch"

# Build the trees of the stations and of the ring clock
# The ring tree reaches the ring root and the tiles' ring clock pins, whose
# insertion delay from their timing view it balances. Lane clocks keep their
# straight wire from the die edge to the tile.
set ring_net [port_net ring_clk]
clock_tree_synthesis -clk_nets [list [$core_net getName] [$ring_net getName]] \
    -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) -max_skew $settings(cts_max_skew)

# Build the tiles' branch from a buffer beside the clock port
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + [dbu 2.0]}]
set tile_net [odb::dbNet_create $block core_clk_tiles]
set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster $settings(cts_root_buffer)] core_clk_tiles_root]
[$tile_root findITerm A] connect $core_net
[$tile_root findITerm Y] connect $tile_net
$tile_root setLocation $port_x $port_y
$tile_root setPlacementStatus PLACED
foreach iterm $tile_pins {
    $iterm connect $tile_net
}
clock_tree_synthesis -clk_nets [list [$tile_net getName]] \
    -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) -max_skew $settings(cts_max_skew)

# Time port budgets against the built trees
set ::clock_tree_built 1
read_constraints
apply_repair_settings
estimate_parasitics -placement

# Mean clock arrival at the tiles' pins and at the station registers, at one corner
proc tile_lead {tile_pins corner} {
    set station [mean_clock_arrival core_clk $corner]
    set sum 0.0
    foreach iterm $tile_pins {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set sum [expr {$sum + [clock_arrival $pin core_clk $corner]}]
    }
    set tiles [expr {$sum / [llength $tile_pins]}]
    return [list [expr {$station - $tiles}] $station $tiles]
}

# Set the tiles' lead over the stations from the tile's own clock latency at FF
# The tile's inner-edge budgets count from the mean clock arrival at its
# registers, so those registers must see the clock about when the stations do.
# The lead is set at the hold corner, short of the tile's latency by
# clock_lead_short, so that the stations clock a little before the tile's
# registers. Delay buffers go at the root of whichever branch is early. The
# lead ends within one step at or above the target, never below it, since a
# lead short of it clocks the stations early for the paths into the tiles.
set first_pin [[[lindex $tile_pins 0] getInst] getName]/$settings(tile_core_clock_pin)
set tile_slew [get_property [get_pins $first_pin] actual_rise_transition_min]
set tile_latency [view_clock_latency [lindex $::env(BLOCK_LIBS_FAST) 0] $settings(tile_core_clock_pin) $tile_slew]
puts [format "cts: the tile's fast view gives %.1f ps of clock latency at %.1f ps of slew" $tile_latency $tile_slew]
set lead_target [expr {$tile_latency - $settings(clock_lead_short)}]
foreach iterm [$core_net getITerms] {
    if {[$iterm getInst] ne $tile_root} {
        set station_root $iterm
    }
}
for {set added 0} {$added < $settings(clock_delay_limit)} {incr added} {
    lassign [tile_lead $tile_pins fast] lead station tiles
    set miss [expr {$lead - $lead_target}]
    puts [format "cts: at FF stations at %.1f ps, tiles at %.1f ps, lead %.1f ps" $station $tiles $lead]
    if {$miss >= 0 && $miss < $settings(clock_delay_step)} break
    set load [expr {$miss > 0 ? [$tile_root findITerm A] : $station_root}]
    set name [expr {$miss > 0 ? "core_clk_tiles_delay" : "core_clk_stations_delay"}]
    set pin [[$load getInst] getName]/[[$load getMTerm] getName]
    insert_buffer -buffer_cell $settings(clock_delay_buffer) -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net -location [list [microns $port_x] [microns $port_y]]
}
lassign [tile_lead $tile_pins slow] slow_lead
puts [format "cts: %d delay buffers at the branch roots, tiles lead the stations by %.1f ps at FF, %.1f ps at SS" \
    $added $lead $slow_lead]

repair_clock_nets
report_clock_skew

# Stitch the spine's chains again by clock leaf
# Stitched by place, a chain crossed from leaf to leaf at random, and the skew
# between leaves cost some 470 hold cells on the scan inputs. The chains keep
# their count, ports and clocks; their flops now follow the order in which the
# tree reaches them, so that consecutive flops hang on one leaf and a link
# between leaves mostly joins two leaves of one parent.
source $flow_dir/link_subsystem/scan_restitch.tcl
estimate_parasitics -placement

# Buffer scan_enable again where the tree and legalizing moved its loads
repair_scan_enable

# Repair setup, then hold, with the tiles' inputs from the band held to their share
constrain_tile_inputs slow
repair_timing -setup -setup_margin $settings(setup_margin)
unset_dont_use $settings(hold_cells)
repair_hold_timing $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 5_cts
report_stage 5_cts
