# Scan chain reorder by clock leaf
# Sourced by the clock tree stage once the tree is built and before timing
# repair. Each chain keeps its ports and clock; its flops are taken again from
# the clock's flops, a leaf net at a time, so that consecutive flops share a
# leaf wherever a leaf has room and a shift path sees no skew but the leaf's own.

set block [ord::get_db_block]

# Scan flops of each clock, and their leaf nets
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$root eq ""} {
        error "scan_reorder: [$inst getName] has no clock port behind its clock pin"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
}

# Mark synchronizer first stages, which must not end a chain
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

# Next flop of a chain: the scan input fed from a net, through buffers
proc next_on_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return ""
}

# Head net and tail buffer of each chain, and the order it has now
# Repair may have put buffers or inverter pairs after the scan input and before
# the scan output, so the head is the net that feeds the first scan input and
# the tail the first cell of the scan output's own buffers, whose input net may
# also feed logic.
proc chain_ends {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head ""
    set inverted 0
    for {set depth 0} {$depth < 32 && $head eq ""} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set head $net
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                set inverted [expr {$inverted ^ [string match INV* $master]}]
            }
        }
        if {$head eq ""} {
            if {$next eq ""} break
            set net $next
        }
    }
    if {$head eq "" || $inverted} {
        error "scan_reorder: scan_in\[$chain\] reaches no scan input through buffers"
    }
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail ""
    set walked {}
    set shared 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} break
        if {![regexp {^(BUF|HB|INV)} $master]} {
            set tail ""
            break
        }
        set inverted [expr {$inverted ^ [string match INV* $master]}]
        set tail $inst
        lappend walked $inst
        set net [[$inst findITerm A] getNet]

        # Stop at a net that also feeds logic: repair may have buffered the last
        # flop's output for its functional loads, and those buffers must stay
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            set shared 1
            break
        }
    }
    # Repair may share an inverter chain between the last flop's loads and the
    # scan output, so that the output's own cells hold an odd count of
    # inverters. The tail is then the cell after the last inverter of its own,
    # and the sweep below takes that inverter out with the old links.
    if {$shared && $inverted && [llength $walked] > 1 && [string match INV* [[[lindex $walked end] getMaster] getName]]} {
        set walked [lrange $walked 0 end-1]
        set tail [lindex $walked end]
        set inverted 0
    }
    if {$tail eq "" || $inverted} {
        error "scan_reorder: scan_out\[$chain\] is not driven from a flop through buffers"
    }
    return [list $head $tail]
}

proc chain_order {head_net} {
    set order {}
    set net $head_net
    while {[set inst [next_on_chain $net]] ne ""} {
        if {[llength $order] > 10000} {
            error "scan_reorder: chain from [$head_net getName] does not end"
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $order
}

# Count the links whose two flops sit on different leaf nets
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Order a leaf's flops as a nearest-neighbour walk from a point
proc walk_leaf {flops x y} {
    set left [dict create]
    foreach inst $flops {
        dict set left $inst [$inst getLocation]
    }
    set order {}
    while {[dict size $left]} {
        set best ""
        set best_distance 1e18
        dict for {inst location} $left {
            lassign $location fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

# Chains of each clock, with their present order
set clock_chains [dict create]
set chain 0
foreach clock $settings(scan_chain_clocks) {
    dict lappend clock_chains $clock $chain
    incr chain
}
set before [dict create]
set ends [dict create]
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
    set chain_ends [chain_ends $chain]
    dict set ends $chain $chain_ends
    dict set before $chain [chain_order [lindex $chain_ends 0]]
}

# Split each clock's leaves into bands by height, whole leaves to a band
# Bands hold equal counts of flops as near as whole leaves allow; the southmost
# band is the clock's last chain, as in the first stitch.
set chain_flops [dict create]
dict for {clock chains} $clock_chains {
    if {![dict exists $domains $clock]} {
        error "scan_reorder: no scan flops on $clock"
    }
    set leaves [dict create]
    foreach inst [dict get $domains $clock] {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set placed {}
    dict for {leaf flops} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $flops]
        lappend placed [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
    set placed [lsort -real -index 2 $placed]
    set count [llength $chains]
    set total [llength [dict get $domains $clock]]
    set band 0
    set taken 0
    set bands [dict create]
    foreach item $placed {
        set size [lindex $item 3]
        # Move to the next band once this leaf would end nearer its next share
        set share [expr {double($total) * ($band + 1) / $count}]
        if {$band < $count - 1 && $taken + $size / 2.0 > $share} {
            incr band
        }
        dict lappend bands $band $item
        incr taken $size
    }
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex $chains [expr {$count - 1 - $band}]]
        set items [expr {[dict exists $bands $band] ? [dict get $bands $band] : {}}]

        # Walk the leaves in a U: east along the band's north half, back west along its south half
        set items [lsort -real -index 2 $items]
        set half [expr {[llength $items] / 2}]
        set south [lsort -real -decreasing -index 1 [lrange $items 0 [expr {$half - 1}]]]
        set north [lsort -real -increasing -index 1 [lrange $items $half end]]
        set x [[$block getCoreArea] xMin]
        set y [expr {[llength $north] ? [lindex $north 0 2] : 0}]
        set flops {}
        foreach item [concat $north $south] {
            set walked [walk_leaf [dict get $leaves [lindex $item 0]] $x $y]
            lassign [[lindex $walked end] getLocation] x y
            set flops [concat $flops $walked]
        }
        dict set chain_flops $chain $flops
    }
}

# Check the chains before any wire changes
dict for {chain flops} $chain_flops {
    if {![llength $flops]} {
        error "scan_reorder: chain $chain has no flops"
    }
    if {[llength $flops] > $settings(scan_max_length)} {
        error "scan_reorder: chain $chain has [llength $flops] flops, over $settings(scan_max_length)"
    }
}

# Take every scan input off its net, keeping the nets to sweep
set old_nets {}
dict for {chain flops} $chain_flops {
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [$si getNet]
            $si disconnect
        }
    }
}
dict for {chain chain_ends} $ends {
    set input [[lindex $chain_ends 1] findITerm A]
    if {[$input getNet] ne "NULL"} {
        lappend old_nets [$input getNet]
        $input disconnect
    }
}

# Stitch each chain again and write the chain list
set report [open $layout_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set clock [lindex $settings(scan_chain_clocks) $chain]
    set flops [dict get $chain_flops $chain]

    # Keep a synchronizer first stage off the end of the chain
    if {[dict exists $first_stage [lindex $flops end]]} {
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
            error "scan_reorder: chain $chain holds only synchronizer first stages"
        }
    }

    lassign [dict get $ends $chain] previous tail
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }
    [$tail findITerm A] connect $previous

    set old [dict get $before $chain]
    puts [format "scan_reorder: chain %2d  %-13s %4d flops (was %4d)  leaf changes %4d (was %4d)" \
        $chain $clock [llength $flops] [llength $old] [leaf_changes $flops] [leaf_changes $old]]
    puts $report "chain $chain clock $clock length [llength $flops]"
    foreach inst $flops {
        puts $report "    [$inst getName]"
    }
}
close $report

# Sweep the buffers and inverters that only fed the old links
set swept 0
set queue [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr swept
        if {$input ne "NULL"} {
            lappend queue [$input getName]
        }
    }
}
puts "scan_reorder: $swept buffers and inverters of the old links removed"
