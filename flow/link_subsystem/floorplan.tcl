# Subsystem floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the netlist with the tile as a block
read_kit
read_verilog $::env(NETLIST)
link_design $level
set_wire_values
read_constraints
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the tile's size from its abstract
set tile_master [$db findMaster $settings(tile_master)]
if {$tile_master eq "NULL"} {
    error "floorplan: no master $settings(tile_master); give its LEF in BLOCK_LEFS"
}
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
puts [format "floorplan: tile %s is %.3f x %.3f um" $settings(tile_master) $tile_width $tile_height]

# Find each tile by master and name
set tiles [dict create]
foreach port [concat $settings(east_column) $settings(west_column)] {
    set name [format $settings(tile_instance) $port]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $settings(tile_master)} {
        error "floorplan: no instance $name of $settings(tile_master)"
    }
    dict set tiles $port $inst
}
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings(tile_master)} {
        incr tile_count
    }
}
if {$tile_count != [dict size $tiles]} {
    error "floorplan: $tile_count instances of $settings(tile_master), [dict size $tiles] named"
}

# Size the die
# Columns: lane gap, tile, spine, tile, lane gap. Rows of tiles from the core's
# bottom edge up, each on the track grid with at least the channel between
# them, then the band. The core stops short of the die edges, so that no strap
# reaches the edge pins.
set row_height 0.270
set site_width 0.054
proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
set lane_gap [snap_up $settings(lane_gap) $site_width]
set core_x0 [snap_up $settings(core_margin_x) $site_width]
set die_width [snap_up [expr {2 * ($lane_gap + $tile_width) + $settings(spine_width)}] $site_width]
set core_x1 [expr {$die_width - $core_x0}]

set core_y0 [snap_up $settings(core_margin_y) $row_height]
set column_size [llength $settings(east_column)]
set tile_y {}
set y [snap_up $core_y0 $settings(tile_y_grid)]
for {set row 0} {$row < $column_size} {incr row} {
    set tile_y [linsert $tile_y 0 $y]
    set y [snap_up [expr {$y + $tile_height + $settings(tile_channel)}] $settings(tile_y_grid)]
}
set band_y0 [expr {[lindex $tile_y 0] + $tile_height}]
set rows [expr {2 * int(ceil(($band_y0 + $settings(band_height) - $core_y0) / $row_height / 2.0 - 1e-9))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $settings(site)
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f to %.3f by %.3f to %.3f" $die_width $die_height \
    $core_x0 $core_x1 $core_y0 $core_y1]

# Place the tiles
# East column R0 and west column MY, so that every lane edge faces the die edge
# and every inner edge faces the spine.
set spine_x0 [expr {$lane_gap + $tile_width}]
set spine_x1 [expr {$die_width - $lane_gap - $tile_width}]
set tile_boxes [dict create]
foreach column {east west} {
    set ports $settings(${column}_column)
    set orient [expr {$column eq "east" ? "R0" : "MY"}]
    set x [expr {$column eq "east" ? $spine_x1 : $lane_gap}]
    foreach port $ports y $tile_y {
        set inst [dict get $tiles $port]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict set tile_boxes $port [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        puts [format "floorplan: tile %d %s at (%.3f, %.3f) %s" $port [$inst getName] \
            [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
}

# Check that every tile pin lies on a track of its layer
set tech [ord::get_db_tech]
set off_track 0
dict for {port inst} $tiles {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set grid [$block findTrackGrid $layer]
                lassign [$grid getGridPatternY 0] origin count step
                set box [$iterm getBBox]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {($centre - $origin) % $step != 0} {
                    incr off_track
                    if {$off_track <= 5} {
                        puts "floorplan: [$inst getName]/[$mterm getName] at y [microns $centre] is off the [$layer getName] tracks"
                    }
                }
            }
        }
    }
}
if {$off_track} {
    error "floorplan: $off_track tile pins off their tracks"
}

# Cut the rows around the tiles
# The channels between tiles are narrower than the halo, so no rows remain there.
cut_rows -endcap_master $settings(tap_master) \
    -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# Keep placement out of the spine's mouths
# The band's buses turn down into the spine at its two top corners, beside the
# top tiles' inner pins; cells there take the tracks that global routing lacks.
# The blockages are soft, since the row ends there hold fixed end caps.
set mouth [dbu $settings(spine_mouth)]
set band_bottom [dbu [expr {[lindex $tile_y 0] + $tile_height}]]
foreach x [list $spine_x0 $spine_x1] {
    set blockage [odb::dbBlockage_create $block [expr {[dbu $x] - $mouth}] [expr {$band_bottom - $mouth}] \
        [expr {[dbu $x] + $mouth}] [expr {$band_bottom + $mouth}]]
    $blockage setSoft
}

# Block the layers under M7 over each tile
# The abstract blocks them as well; the blockages stop short of the edges, so the
# pins stay reachable.
set inset [dbu $settings(tile_blockage_inset)]
dict for {port inst} $tiles {
    set box [$inst getBBox]
    foreach name $settings(tile_blocked_layers) {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# Record the band, spine and tiles for the later stages and the floorplan check
set out [open $layout_dir/floorplan_boxes.tcl w]
puts $out [list set band_box [list $core_x0 $band_y0 $core_x1 $core_y1]]
puts $out [list set spine_box [list $spine_x0 $core_y0 $spine_x1 $band_y0]]
puts $out [list set lane_gaps [list $core_x0 $lane_gap [expr {$die_width - $lane_gap}] $core_x1]]
dict for {port box} $tile_boxes {
    puts $out [list set tile_box($port) $box]
}
close $out
puts [format "floorplan: band y %.3f to %.3f (%.3f um), spine x %.3f to %.3f (%.3f um)" \
    $band_y0 $core_y1 [expr {$core_y1 - $band_y0}] $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}]]

save_stage 1_floorplan
report_stage 1_floorplan
