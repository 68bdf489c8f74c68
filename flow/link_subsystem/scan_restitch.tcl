# Spine scan chains by clock leaf

set chain_list $layout_dir/scan_chains.txt

# Keep the tiles' part of the chain list
set handle [open $chain_list]
set kept_lines {}
set in_spine 0
foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+([0-9]+)} $line -> number]} {
        set in_spine [expr {$number >= $settings(scan_first_chain)}]
    }
    if {!$in_spine && [string trim $line] ne ""} {
        lappend kept_lines $line
    }
}
close $handle

# Load of a net, through buffers, that is a scan flop's SI or the given pin
proc next_link {net stop} {
    set wave [list $net]
    for {set depth 0} {$depth < 8 && [llength $wave]} {incr depth} {
        set next {}
        foreach net $wave {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$iterm eq $stop || ($pin eq "SI" && [string match SDF* $master])} {
                    return $iterm
                }
                if {$pin eq "A" && [regexp {^BUF} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set wave $next
    }
    return ""
}

# Trace each spine chain from its scan input to its scan output gate
set spine_clock [dict create]
set domain_flops [dict create]
set domain_chains [dict create]
set head_net [dict create]
set tail_pin [dict create]
set on_chain [dict create]
set chain $settings(scan_first_chain)
foreach clock $settings(scan_chain_clocks) {
    set gate [$block findInst "scan_out_${chain}_gate"]
    if {$gate eq "NULL"} {
        error "scan_restitch: no scan output gate of chain $chain"
    }
    set stop [$gate findITerm A]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set iterm [next_link $net $stop]
        if {$iterm eq ""} {
            error "scan_restitch: chain $chain breaks after [llength $flops] flops"
        }
        if {$iterm eq $stop} break
        if {![llength $flops]} {
            dict set head_net $chain [$iterm getNet]
        }
        set inst [$iterm getInst]
        if {[dict exists $on_chain $inst]} {
            error "scan_restitch: chain $chain meets [$inst getName] twice"
        }
        lappend flops $inst
        dict set on_chain $inst 1
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_restitch: [$inst getName] on chain $chain drives nothing"
        }
    }
    if {![llength $flops]} {
        error "scan_restitch: chain $chain holds no flops"
    }
    dict set tail_pin $chain $stop
    dict set spine_clock $chain $clock
    dict lappend domain_chains $clock $chain
    dict set domain_flops $clock [concat [expr {[dict exists $domain_flops $clock] ? [dict get $domain_flops $clock] : {}}] $flops]
    puts [format "scan_restitch: chain %3d  %-8s %4d flops as placed" $chain $clock [llength $flops]]
    incr chain
}

# Walk a clock net depth first: sinks of each net in place order, groups of
# flops on one net in a greedy nearest-neighbour path from the last one taken
proc leaf_walk {net flops_on_chain visited} {
    upvar $visited seen
    upvar order order
    if {[dict exists $seen [$net getName]]} return
    dict set seen [$net getName] 1
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $flops_on_chain $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend branches [list [$out getNet] $x $y]
            }
        }
    }

    # Take this net's flops first, from the one nearest the last flop taken
    if {[llength $order]} {
        lassign [[lindex $order end] getLocation] last_x last_y
    } elseif {[llength $flops]} {
        lassign [[lindex $flops 0] getLocation] last_x last_y
    }
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            lassign [[lindex $flops $index] getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [$inst getLocation] last_x last_y
        set flops [lreplace $flops $best $best]
    }

    foreach branch [lsort -integer -index 1 [lsort -integer -index 2 $branches]] {
        leaf_walk [lindex $branch 0] $flops_on_chain seen
    }
}

# Order each domain's flops by the tree and cut the order into its chains
# Pieces go to the chains by the order of their ports along the edge, each
# piece starting at the end nearer its port.
set report_chains {}
dict for {clock chains} $domain_chains {
    set flops [dict get $domain_flops $clock]
    set members [dict create]
    foreach inst $flops {
        dict set members $inst 1
    }
    set order {}
    set seen [dict create]
    leaf_walk [[$block findBTerm $clock] getNet] $members seen
    if {[llength $order] != [llength $flops]} {
        error "scan_restitch: the $clock tree reaches [llength $order] of [llength $flops] chain flops"
    }

    # Falling-edge flops first, where each still takes one shift
    set negative {}
    set positive {}
    foreach inst $order {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend negative $inst
        } else {
            lappend positive $inst
        }
    }
    set order [concat $negative $positive]

    set count [llength $chains]
    set total [llength $order]
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        set piece [lrange $order [expr {$total * $index / $count}] [expr {$total * ($index + 1) / $count - 1}]]
        set sum 0
        foreach inst $piece {
            incr sum [lindex [$inst getLocation] 0]
        }
        lappend pieces [list $piece [expr {$sum / [llength $piece]}]]
    }
    set by_port [lsort -integer -index 1 [lmap chain $chains {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        list $chain [expr {([$box xMin] + [$box xMax]) / 2}]
    }]]
    foreach piece [lsort -integer -index 1 $pieces] item $by_port {
        lassign $item chain port_x
        set piece_flops [lindex $piece 0]
        set first_x [lindex [[lindex $piece_flops 0] getLocation] 0]
        set last_x [lindex [[lindex $piece_flops end] getLocation] 0]
        if {abs($last_x - $port_x) < abs($first_x - $port_x) && ![llength $negative]} {
            set piece_flops [lreverse $piece_flops]
        }
        # Keep a synchronizer first stage off the end of the chain
        set last [lindex $piece_flops end]
        if {[llength [insts_matching $settings(sync_first_stage)]] && [lsearch -exact [insts_matching $settings(sync_first_stage)] $last] >= 0} {
            set piece_flops [concat [lrange $piece_flops 0 end-2] [list $last [lindex $piece_flops end-1]]]
        }
        if {[llength $piece_flops] > $settings(scan_max_length)} {
            puts "scan_restitch: WARNING chain $chain has [llength $piece_flops] flops, over $settings(scan_max_length)"
        }
        dict set new_chain $chain $piece_flops
    }
}

# Take the old links apart, keeping the nets they used
set old_nets [dict create]
dict for {chain gate_input} $tail_pin {
    dict set old_nets [[$gate_input getNet] getName] 1
    $gate_input disconnect
}
dict for {inst unused} $on_chain {
    set si [$inst findITerm SI]
    dict set old_nets [[$si getNet] getName] 1
    $si disconnect
}

# Join each chain: head net, flop to flop through QN, last flop to its gate
set links 0
set shared 0
dict for {chain flops} $new_chain {
    set previous [dict get $head_net $chain]
    set previous_leaf ""
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} {
                incr shared
            }
        }
        set previous_leaf $leaf
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }
    [dict get $tail_pin $chain] connect $previous
    lappend report_chains $chain [dict get $spine_clock $chain] $flops
    puts [format "scan_restitch: chain %3d  %-8s %4d flops" $chain [dict get $spine_clock $chain] [llength $flops]]
}
puts "scan_restitch: $shared of $links links join flops on one leaf"

# Remove buffers that only the old links used, and drop nets left without loads
# Repair at placement may have buffered a long link.
set removed 0
set wave [dict keys $old_nets]
while {[llength $wave]} {
    set next {}
    foreach name $wave {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                incr removed
                if {$input ne "NULL"} {
                    lappend next [$input getName]
                }
            } else {
                $driver disconnect
            }
        }
        odb::dbNet_destroy $net
    }
    set wave [lsort -unique $next]
}
puts "scan_restitch: $removed buffers of the old links removed"

# Write the chain list again, the tiles' chains as they were
set out [open $chain_list w]
foreach line $kept_lines {
    puts $out $line
}
foreach {chain clock flops} $report_chains {
    puts $out "chain $chain clock $clock length [llength $flops]"
    foreach inst $flops {
        puts $out "    [$inst getName]"
    }
}
close $out
puts "scan_restitch: wrote $chain_list"
