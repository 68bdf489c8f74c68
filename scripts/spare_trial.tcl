# Metal-only trial on a spare NAND2
# Run by the router on TRIAL_DB, a scratch copy of a routed tile, with the
# flow's environment. SPARE_GATE names the NAND2; by default the one nearest
# the core's centre is taken. Exits 1 when the change fails to route or time,
# when any instance was added, moved or resized, and when it cannot run.

proc trial_fail {message} {
    puts "spare_trial: FAIL: $message"
    exit 1
}

if {[catch {
    source $::env(FLOW_DIR)/common.tcl
    source $::env(FLOW_DIR)/spares.tcl
    set ::clock_tree_built 1
    set stage $::env(TRIAL_DB)
    if {![file exists $stage]} {
        error "no database $stage"
    }
    read_kit
    read_db $stage
    set_wire_values
    read_constraints
    set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
        -clock $settings(clock_min_layer)-$settings(max_layer)
    set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
} message]} {
    trial_fail "cannot run: $message"
}
set block [ord::get_db_block]

# Pick the spare NAND2
set gate_name [env_or SPARE_GATE ""]
if {$gate_name eq ""} {
    set core [$block getCoreArea]
    set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
    set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
    set best 1e9
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[0-9]+_nand2_[0-9]+$} [$inst getName]]} continue
        lassign [spare_centre $inst] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set gate_name [$inst getName]
        }
    }
}
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
    trial_fail "no instance $gate_name"
}
if {![regexp {^spare_([0-9]+)_nand2_[0-9]+$} $gate_name -> cluster] || ![string match NAND2* [[$gate getMaster] getName]]} {
    trial_fail "$gate_name is no spare NAND2"
}
foreach pin {A B Y} {
    if {[$gate findITerm $pin] eq "NULL"} {
        trial_fail "$gate_name has no pin $pin"
    }
}
set load_gate [$block findInst spare_${cluster}_inverter_0]
if {$load_gate eq "NULL"} {
    trial_fail "no spare inverter in cluster $cluster"
}

# Pick the two nearest core-clock registers, outside the lane-input cones
set keepout [dict create]
foreach inst [spare_keepout_registers] {
    dict set keepout $inst 1
}
lassign [spare_centre $gate] gate_x gate_y
set candidates {}
foreach cell [all_registers -clock [get_clocks $settings(spare_clock)] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]] || [dict exists $keepout $inst]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [spare_centre $inst] x y
    lappend candidates [list $inst [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
}
set candidates [lsort -real -index 1 $candidates]
if {[llength $candidates] < 2} {
    trial_fail "fewer than two registers to connect"
}
lassign [lindex $candidates 0] first first_distance
lassign [lindex $candidates 1] second second_distance
set first_net [[$first findITerm QN] getNet]
set second_net [[$second findITerm QN] getNet]
puts [format "spare_trial: %s (%s) from %s QN (%.1f um) and %s QN (%.1f um), driving %s" \
    $gate_name [[$gate getMaster] getName] [$first getName] $first_distance [$second getName] $second_distance \
    [$load_gate getName]]

# Time the tile before the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -format end -group_path_count 3 > $layout_dir/spare_trial_hold_before.rpt

# Record every instance before the change
proc placements {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}
set before [placements]
set tie_net [[$gate findITerm A] getNet]

# Connect the spares
global_route -start_incremental
$gate setDoNotTouch 0
$load_gate setDoNotTouch 0
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}
[$gate findITerm A] disconnect
[$gate findITerm B] disconnect
[$gate findITerm Y] disconnect
[$load_gate findITerm A] disconnect
[$gate findITerm A] connect $first_net
[$gate findITerm B] connect $second_net
set trial_net [odb::dbNet_create $block spare_trial_net]
[$gate findITerm Y] connect $trial_net
[$load_gate findITerm A] connect $trial_net
$gate setDoNotTouch 1
$load_gate setDoNotTouch 1
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 1
}

# Route the touched nets again
set touched [list $first_net $second_net $trial_net]
if {$tie_net ne "NULL"} {
    lappend touched $tie_net
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/spare_trial_congestion.rpt
file delete $layout_dir/spare_trial_drc.rpt
if {[catch {detailed_route -output_drc $layout_dir/spare_trial_drc.rpt} message]} {
    trial_fail "detailed routing stopped: $message"
}
set violations [drc_count $layout_dir/spare_trial_drc.rpt]
set open {}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
puts "spare_trial: routed [llength $touched] nets ([join [lmap net $touched { $net getName }] {, }]), $violations violations"

# Compare the instances with the record
set after [placements]
set added 0
set removed 0
set moved 0
set resized 0
dict for {name place} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
        incr resized
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
        incr moved
    }
}
dict for {name place} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
puts "spare_trial: instances added $added, removed $removed, moved $moved, resized $resized of [dict size $before]"

# Time the new gate on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -through [get_pins $gate_name/Y] -unconstrained -fields {slew cap input_pins} -digits 1 \
    > $layout_dir/spare_trial_path.rpt
set handle [open $layout_dir/spare_trial_path.rpt]
set path [read $handle]
close $handle
set arrival ""
regexp {([-0-9.]+)\s+data arrival time} $path -> arrival
puts "spare_trial: path through $gate_name/Y in $layout_dir/spare_trial_path.rpt, data arrival [expr {$arrival eq "" ? "none" : "$arrival ps"}]"
report_checks -path_delay min -format end -group_path_count 3 > $layout_dir/spare_trial_hold_after.rpt
puts [format "spare_trial: tile setup slack %.1f ps before, %.1f ps after; hold slack %.1f ps before, %.1f ps after" \
    $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Judge the trial
if {$violations ne "0" && $violations ne "-"} {
    trial_fail "$violations routing violations"
}
if {[llength $open]} {
    trial_fail "nets left unrouted: $open"
}
if {$added || $removed || $moved || $resized} {
    trial_fail "the trial changed instances, not only metal and vias"
}
if {$arrival eq ""} {
    trial_fail "no timing path through $gate_name/Y"
}
puts "spare_trial: PASS"
