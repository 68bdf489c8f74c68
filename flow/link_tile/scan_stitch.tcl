# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
open_stage 5_place
pad_dense_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops by clock
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$root eq ""} {
        error "scan_stitch: [$inst getName] has no clock port behind its clock pin"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
}
dict for {root flops} $domains {
    puts "scan_stitch: clock $root has [llength $flops] scan flops"
}

# Mark synchronizer first stages: flops named as such, and flops whose data
# comes from a flop of another clock through nothing but buffers
set first_stage [dict create]
foreach inst [insts_matching $settings(sync_first_stage)] {
    if {[dict exists $domain_of $inst]} {
        dict set first_stage $inst 1
    }
}
dict for {inst root} $domain_of {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $root} {
        dict set first_stage $inst 1
    }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages"

# Order flops in a U: east along the north half, back west along the south half,
# each half in columns walked alternately south and north
proc u_order {flops} {
    set column 5.0
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [microns $x] [microns $y]]
    }
    set placed [lsort -real -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set south [lrange $placed 0 [expr {$half - 1}]]
    set north [lrange $placed $half end]
    set order {}
    foreach {part direction} [list $north increasing $south decreasing] {
        set columns [dict create]
        foreach item $part {
            dict lappend columns [expr {int(floor([lindex $item 1] / $column))}] $item
        }
        set keys [lsort -integer -$direction [dict keys $columns]]
        set upward [expr {$direction eq "decreasing"}]
        foreach key $keys {
            set items [lsort -real -index 2 [dict get $columns $key]]
            if {!$upward} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend order [lindex $item 0]
            }
            set upward [expr {!$upward}]
        }
    }
    return $order
}

# Split the flops of each clock into its chains
# Core flops go to eight bands by height, equal in count.
set chain_flops [dict create]
set core_chains {}
set chain 0
foreach clock $settings(scan_chain_clocks) {
    dict lappend clock_chains $clock $chain
    incr chain
}
dict for {clock chains} $clock_chains {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set sorted {}
    foreach inst $flops {
        lappend sorted [list $inst [lindex [$inst getLocation] 1]]
    }
    set sorted [lmap item [lsort -integer -index 1 $sorted] { lindex $item 0 }]
    set count [llength $chains]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$total * $index / $count}]
        set last [expr {$total * ($index + 1) / $count - 1}]
        # The southmost band is the last chain of the clock
        set chain [lindex $chains [expr {$count - 1 - $index}]]
        dict set chain_flops $chain [lrange $sorted $first $last]
    }
}
dict for {root flops} $domains {
    if {![dict exists $clock_chains $root]} {
        error "scan_stitch: clock $root has no chain"
    }
}

# Find the net of a port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Add a buffer between two nets, placed at a point
proc add_buffer {name input output x y} {
    global settings
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $settings(scan_buffer)] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitch each chain
set report [open $layout_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set clock [lindex $settings(scan_chain_clocks) $chain]
    set flops [u_order [dict get $chain_flops $chain]]
    # Put falling-edge flops at the head, where each still takes one shift
    set negative {}
    set positive {}
    foreach inst $flops {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend negative $inst
        } else {
            lappend positive $inst
        }
    }
    set flops [concat $negative $positive]
    # Stitch an overlong chain anyway, so that the layout goes on; the floorplan check fails it
    if {[llength $flops] > $settings(scan_max_length)} {
        puts "scan_stitch: WARNING chain $chain has [llength $flops] flops, over $settings(scan_max_length)"
    }

    # Keep a synchronizer first stage off the end of the chain
    set last [lindex $flops end]
    if {[dict exists $first_stage $last]} {
        set moved 0
        for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $flops $index]
            if {![dict exists $first_stage $inst]} {
                set flops [concat [lreplace $flops $index $index] [list $inst]]
                set moved 1
                break
            }
        }
        if {!$moved} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
    }

    # Feed the first flop from scan_in through a buffer at the port
    set scan_in [port_net "scan_in\[$chain\]"]
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    set box [$pin getBBox]
    set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    add_buffer "scan_in_${chain}_buffer" $scan_in $in_net [$box xMin] [$box yMin]
    set previous $in_net

    # Join each flop to the one before
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }

    # Drive scan_out from the last flop through a buffer
    # Synthesis leaves each scan output on a buffer from a tie cell; that buffer
    # is reused, and a tie that drives the port straight is replaced.
    set out_name "scan_out\[$chain\]"
    set scan_out [port_net $out_name]
    set buffer ""
    foreach iterm [$scan_out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [llength [$scan_out getBTerms]] == 1} {
            set buffer $driver
        } else {
            $iterm disconnect
        }
    }
    if {$buffer ne ""} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
    } else {
        set bterm [$block findBTerm $out_name]
        if {[llength [$scan_out getBTerms]] > 1} {
            $bterm disconnect
            set scan_out [odb::dbNet_create $block "scan_out_${chain}"]
            $bterm connect $scan_out
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        add_buffer "scan_out_${chain}_buffer" $previous $scan_out [$box xMin] [$box yMin]
    }

    set first_name [[lindex $flops 0] getName]
    set last_name [[lindex $flops end] getName]
    puts [format "scan_stitch: chain %2d  %-13s %4d flops  first %s  last %s" $chain $clock [llength $flops] $first_name $last_name]
    puts $report "chain $chain clock $clock length [llength $flops]"
    foreach inst $flops {
        puts $report "    [$inst getName]"
    }
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        puts "scan_stitch: removed unused tie [$inst getName]"
        odb::dbInst_destroy $inst
    }
}

# Buffer scan_enable as a tree
global_connect
estimate_parasitics -placement
repair_scan_enable

# Restore the functional constraints and recover what the new buffers cost
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 6_scan_stitch
report_stage 6_scan_stitch
