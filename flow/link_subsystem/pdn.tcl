# Subsystem taps, power grid and bumps

source $::env(FLOW_DIR)/common.tcl
open_stage 2_pins
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Place taps and end caps in the band and spine rows
tapcell -distance $settings(tap_distance) \
    -tapcell_master $settings(tap_master) -endcap_master $settings(tap_master) \
    -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# Join supply pins, the tiles' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset that centres a layer's strap pairs in the spine
# The pairs then stand as far from both tile edges as the pitch allows, clear of
# the buses that run down beside the tiles.
source $layout_dir/floorplan_boxes.tcl
lassign $spine_box spine_x0 spine_y0 spine_x1
lassign $band_box band_x0 band_y0 band_x1 band_y1
set core_x0 [microns [[$block getCoreArea] xMin]]
proc spine_centred_offset {layer} {
    global settings spine_x0 spine_x1 core_x0
    set name [string tolower $layer]
    set pitch $settings(${name}_pitch)
    set pair [expr {2 * $settings(${name}_width) + $settings(${name}_spacing)}]
    set margin [expr {(fmod($spine_x1 - $spine_x0, $pitch) + $pitch) / 2.0}]
    return [expr {fmod($spine_x0 + $margin - $pair / 2.0 - $core_x0, $pitch)}]
}
set m5_pitch $settings(m5_pitch)

# Keep M5 straps out of the band over the tiles within a pitch of the spine
# Every bus from the band's outer stretches crosses there into the spine, and
# strap via stacks would halve the horizontal tracks in its way. The blockages
# go again once the grid is built.
set strap_blockages {}
foreach {x0 x1} [list [expr {$spine_x0 - $m5_pitch}] $spine_x0 $spine_x1 [expr {$spine_x1 + $m5_pitch}]] {
    lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
        [dbu $x0] [dbu $band_y0] [dbu $x1] [dbu $band_y1]]
}

# Keep M5 and M6 straps out of the spine's mouths
# The spine's outer M5 pairs stand 1.35 um inside its edges, in the gcell
# column where the band's buses turn down, and with their via stacks they took
# half of its vertical tracks; the M6 pairs across the mouths crowd the rows
# where the buses turn. Global routing stayed one track over at a corner in
# each direction. The mouths hold no cells, so the straps stop short of them.
set mouth $settings(spine_mouth)
foreach {x0 x1} [list $spine_x0 [expr {$spine_x0 + $m5_pitch}] [expr {$spine_x1 - $m5_pitch}] $spine_x1] {
    lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
        [dbu $x0] [dbu [expr {$band_y0 - $mouth}]] [dbu $x1] [dbu [expr {$band_y0 + $mouth}]]]
}
foreach x [list $spine_x0 $spine_x1] {
    lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M6] \
        [dbu [expr {$x - $mouth}]] [dbu [expr {$band_y0 - $mouth}]] [dbu [expr {$x + $mouth}]] [dbu [expr {$band_y0 + $mouth}]]]
}

# Build the grid of the band and spine, and the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
    -pitch $m5_pitch -offset [spine_centred_offset M5]
add_pdn_stripe -grid core -layer M6 -width $settings(m6_width) -spacing $settings(m6_spacing) \
    -pitch $settings(m6_pitch) -offset $settings(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $settings(m7_width) -spacing $settings(m7_spacing) \
    -pitch $settings(m7_pitch) -offset [spine_centred_offset M7]
add_pdn_stripe -grid core -layer M8 -width $settings(mesh_width) -spacing $settings(mesh_spacing) \
    -pitch $settings(mesh_pitch) -offset $settings(mesh_offset)
add_pdn_stripe -grid core -layer M9 -width $settings(mesh_width) -spacing $settings(mesh_spacing) \
    -pitch $settings(mesh_pitch) -offset $settings(mesh_offset)

# Add a strap pair down the middle of each lane gap
# The gap's rows meet no other strap below M8, since the tiles block M5 to M7 beside them.
lassign $lane_gaps core_x0 west_gap_x1 east_gap_x0 core_x1
set west_middle [expr {($core_x0 + $west_gap_x1 - $settings(macro_halo)) / 2.0}]
set east_middle [expr {($east_gap_x0 + $settings(macro_halo) + $core_x1) / 2.0}]
foreach layer $settings(gap_straps) {
    set name [string tolower $layer]
    set pair [expr {2 * $settings(${name}_width) + $settings(${name}_spacing)}]
    add_pdn_stripe -grid core -layer $layer -width $settings(${name}_width) -spacing $settings(${name}_spacing) \
        -pitch [expr {$east_middle - $west_middle}] -offset [expr {$west_middle - $pair / 2.0 - $core_x0}] \
        -number_of_straps 2
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $settings(v6_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(v8_cut_pitch)

# Join the tiles' M6 straps from M7 straps over each tile
# V6 arrays at the default pitch break the deck's cut spacing, so the pitch is set.
define_pdn_grid -name tiles -macro -cells $settings(tile_master) -voltage_domains CORE \
    -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_stripe -grid tiles -layer M7 -width $settings(m7_width) -spacing $settings(m7_spacing) \
    -pitch $settings(tile_m7_pitch) -offset $settings(m7_offset)
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $settings(v6_cut_pitch)
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
foreach blockage $strap_blockages {
    odb::dbObstruction_destroy $blockage
}

# Check both nets
# The grid has no supply pins, since the bumps feed it, so there are no terminals.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

# Centres of a net's straps on one layer, across the strap direction, in microns
proc strap_centres {net_name layer_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getDY] > [$box getDX]} {
                lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            } else {
                lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}

# Place the bumps where a net's M9 and M8 straps cross, on a square grid of the bump pitch
# Each net takes one strap of its own in every bump pitch, VSS starting one strap
# later, so VSS bumps sit half a mesh pitch (5 um) from VDD's in each direction,
# and each net has one bump for every pitch squared.
set out [open $layout_dir/bumps.txt w]
set step [expr {int(round($settings(bump_pitch) / $settings(mesh_pitch)))}]
set bumps [dict create]
foreach net {VDD VSS} first {0 1} {
    set columns [strap_centres $net M9]
    set rows [strap_centres $net M8]
    if {![llength $columns] || ![llength $rows]} {
        error "pdn: $net has no M8 or M9 straps"
    }
    for {set i $first} {$i < [llength $columns]} {incr i $step} {
        for {set j $first} {$j < [llength $rows]} {incr j $step} {
            puts $out [format "%s M9 %.3f %.3f" $net [lindex $columns $i] [lindex $rows $j]]
            dict incr bumps $net
        }
    }
}
close $out
puts "pdn: bumps VDD [dict get $bumps VDD], VSS [dict get $bumps VSS], in [file join $layout_dir bumps.txt]"

save_stage 3_pdn
report_stage 3_pdn
