# Spine scan chain stitching
# Sourced by the placement stage after global placement, so that the chains
# follow the flops' places.

# Clock port behind a clock net, through buffers and inverters
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set input ""
            if {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set input [$driver findITerm A]
            }
            if {$input ne "" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    set clock_root_of($net) $root
    return $root
}

# Collect the scan flops by clock
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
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

# Driver instance of a net, through buffers and inverters
proc data_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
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

# Order flops in a U from one end: along the north half away from that end, then
# back along the south half, each half in 5 um columns walked alternately south
# and north
proc u_order {flops start} {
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
    set outward [expr {$start eq "west" ? "increasing" : "decreasing"}]
    set inward [expr {$start eq "west" ? "decreasing" : "increasing"}]
    set order {}
    foreach {part direction} [list $north $outward $south $inward] {
        set columns [dict create]
        foreach item $part {
            dict lappend columns [expr {int(floor([lindex $item 1] / $column))}] $item
        }
        set upward [expr {$part eq $south}]
        foreach key [lsort -integer -$direction [dict keys $columns]] {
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

# Find the net of a port, making one if it has none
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

# Centre of a port's pin in database units
proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Split the flops of each clock into its chains by place, west to east
# Each share goes to the chain whose ports lie in the same order along the edges,
# so a chain's ports stand beside its flops, and its U starts at the end nearer
# its ports.
set chain_flops [dict create]
set chain_start [dict create]
set clock_chains [dict create]
set chain $settings(scan_first_chain)
foreach clock $settings(scan_chain_clocks) {
    dict lappend clock_chains $clock $chain
    incr chain
}
dict for {root flops} $domains {
    if {![dict exists $clock_chains $root]} {
        error "scan_stitch: clock $root has no chain"
    }
}
dict for {clock chains} $clock_chains {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set by_port [lsort -integer -index 1 [lmap chain $chains { list $chain [lindex [pin_centre "scan_in\[$chain\]"] 0] }]]
    set sorted [lsort -integer -index 1 [lmap inst [dict get $domains $clock] { list $inst [lindex [$inst getLocation] 0] }]]
    set count [llength $chains]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set share [lrange $sorted [expr {$total * $index / $count}] [expr {$total * ($index + 1) / $count - 1}]]
        lassign [lindex $by_port $index] chain port_x
        set middle [expr {([lindex $share 0 1] + [lindex $share end 1]) / 2}]
        dict set chain_flops $chain [lmap item $share { lindex $item 0 }]
        dict set chain_start $chain [expr {$port_x <= $middle ? "west" : "east"}]
    }
}

# Stitch each chain
set report_chains {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set clock [lindex $settings(scan_chain_clocks) [expr {$chain - $settings(scan_first_chain)}]]
    set flops [u_order [dict get $chain_flops $chain] [dict get $chain_start $chain]]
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
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
    }

    # Feed the first flop from scan_in, through the port's buffer or one added at the pin
    set in_name "scan_in\[$chain\]"
    set scan_in [port_net $in_name]
    set loads [lmap iterm [$scan_in getITerms] { $iterm getInst }]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        set previous [[[lindex $loads 0] findITerm Y] getNet]
    } elseif {![llength $loads]} {
        set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        add_buffer "scan_in_${chain}_buffer" $scan_in $previous {*}[pin_centre $in_name]
    } else {
        error "scan_stitch: $in_name already has [llength $loads] loads"
    }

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

    # Drive scan_out from the last flop
    # Synthesis ties each spine scan output through a buffer, and the port has its
    # own buffer before it; the buffer nearest the tie takes the last flop instead.
    set out_name "scan_out\[$chain\]"
    set net [port_net $out_name]
    set joined 0
    for {set depth 0} {$depth < 8 && !$joined} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            # A tie straight on the port's net: the port gets a buffer of its own
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $driver} {
                    $iterm disconnect
                }
            }
            add_buffer "scan_out_${chain}_buffer" $previous $net {*}[pin_centre $out_name]
            set joined 1
        } elseif {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            set source [data_source $input]
            if {$input eq "NULL" || ($source ne "" && [string match TIE* [[$source getMaster] getName]])} {
                if {$input ne "NULL"} {
                    [$driver findITerm A] disconnect
                }
                [$driver findITerm A] connect $previous
                set joined 1
            } else {
                set net $input
            }
        } else {
            break
        }
    }
    if {!$joined} {
        error "scan_stitch: $out_name is not driven through buffers from a tie"
    }

    puts [format "scan_stitch: chain %3d  %-8s %4d flops  from the %s  first %s  last %s" $chain $clock \
        [llength $flops] [dict get $chain_start $chain] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    lappend report_chains $chain $clock $flops
}

# Gate every scan output, the tiles' too, with scan_enable
# Functional mode holds scan_enable at 0, so the port stays low and needs no
# timing exception there. The gate goes in front of the port's buffer, and its
# enable input hangs on the buffered scan_enable net, whose tree is built later.
set enable_loads [[[$block findBTerm $settings(scan_enable_port)] getNet] getITerms]
if {[llength $enable_loads] != 1 || ![string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
    error "scan_stitch: $settings(scan_enable_port) does not reach its loads through one port buffer"
}
set enable_tree [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
set gate_master [[ord::get_db] findMaster $settings(scan_out_gate)]
set gated 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]
        || [[$buffer findITerm A] getNet] eq "NULL"} {
        error "scan_stitch: [$bterm getName] is not driven by a port buffer"
    }
    set data [[$buffer findITerm A] getNet]
    set gated_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_${chain}_gate"]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $enable_tree
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
    incr gated
}
puts "scan_stitch: $gated scan outputs gated by $settings(scan_enable_port) on [$enable_tree getName]"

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

# Write the chain list of the top: every tile's chains, then the spine's
# Tile P chain C is top chain 17 P + C, its flops named through the tile
# instance and its lane clocks through the port's.
set tile_list $::env(TILE_SCAN_CHAINS)
if {![file exists $tile_list]} {
    error "scan_stitch: no tile chain list $tile_list"
}
set handle [open $tile_list]
array set tile_clock {}
foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+([0-9]+)\s+clock\s+(\S+)\s+length\s+([0-9]+)} $line -> current clock length]} {
        set tile_clock($current) $clock
        set tile_length($current) $length
        set tile_names($current) {}
    } elseif {[string trim $line] ne ""} {
        lappend tile_names($current) [string trim $line]
    }
}
close $handle
if {[array size tile_clock] != $settings(tile_scan_chains)} {
    error "scan_stitch: $tile_list lists [array size tile_clock] chains, not $settings(tile_scan_chains)"
}
set out [open $layout_dir/scan_chains.txt w]
foreach port [lsort -integer [concat $settings(east_column) $settings(west_column)]] {
    set tile [format $settings(tile_instance) $port]
    foreach chain [lsort -integer [array names tile_clock]] {
        if {[llength $tile_names($chain)] != $tile_length($chain)} {
            error "scan_stitch: tile chain $chain lists [llength $tile_names($chain)] flops but says length $tile_length($chain)"
        }
        set clock $tile_clock($chain)
        if {[regexp {^lane[0-9]+_rx_clk$} $clock]} {
            set clock port${port}_$clock
        }
        puts $out "chain [expr {$settings(tile_scan_chains) * $port + $chain}] clock $clock length $tile_length($chain)"
        foreach name $tile_names($chain) {
            puts $out "    $tile/$name"
        }
    }
}
foreach {chain clock flops} $report_chains {
    puts $out "chain $chain clock $clock length [llength $flops]"
    foreach inst $flops {
        puts $out "    [$inst getName]"
    }
}
close $out
puts "scan_stitch: wrote $layout_dir/scan_chains.txt"
