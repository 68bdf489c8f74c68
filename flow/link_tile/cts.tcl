# Tile clock tree

source $::env(FLOW_DIR)/common.tcl
open_stage 6_scan_stitch
pad_dense_cells
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
estimate_parasitics -placement

# Take the RAM clock pins off their nets
# The tree builder would put the RAMs on a macro tree of their own, clocked well
# ahead of the registers; they are hung on the register tree once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $settings(eb_ram_master) $settings(replay_ram_master)]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $settings(ram_clock_pins)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ram_clocks $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $ram_clocks] / 2}] RAM clock pins taken off for the tree"

# Build the trees of every clock
clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -max_skew $settings(cts_max_skew) {*}$settings(cts_options)

# Leaf nets below a clock net: nets reached through tree buffers that clock registers
proc leaf_nets {net} {
    set leaves {}
    set visited [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $visited $current]} continue
        dict set visited $current 1
        set clocks_register 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set clocks_register 1
            }
        }
        if {$clocks_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Hang each RAM clock pin on the nearest leaf of its own clock
foreach {iterm net} $ram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best $net
    set best_distance 1e18
    foreach leaf [leaf_nets $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best eq $net ? 0 : [microns $best_distance]}]]
}

# Give each RAM clock pin a buffer of its own
# A RAM clock pin loads 25 fF, as much as a leaf's twenty registers. Hung on a leaf,
# it took that leaf's register clock slew over 60 ps at TT. A replay RAM sits alone
# behind its own clock gate, whose output has no tree, and the ICGx1 drove it at
# 385 ps at SS against the 320 ps limit.
foreach {iterm net} $ram_clocks {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $settings(ram_clock_buffer) -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_ram -net_name clknet_ram]
    puts "cts: [plain_name $inst]/[[$iterm getMTerm] getName] gets [get_full_name $buffer]"
}
detailed_placement

# Time port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets

# Latency of a pin's rising clock edge at the slow corner, midway between early and late
proc slow_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+)} $line -> early late]
                && [string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "cts: no rising clock arrival at [get_full_name $pin]"
}

# Timing object of the pin that drives a net
proc driver_pin {net} {
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    error "cts: net [$net getName] has no driver"
}

# Nets of a clock's tree from its port, through tree buffers but not through gates
proc tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_ram* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ne $current} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# Earliest register latency of each clock at the slow corner
set earliest [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set low ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {![regexp {^(SDF|DFF)} $master]} continue
        set latency [slow_latency $pin]
        if {$low eq "" || $latency < $low} {
            set low $latency
        }
    }
    if {$low ne ""} {
        dict set earliest $name $low
    }
}

# Hang each RAM clock pin where it is clocked a set lead ahead of the earliest register
# The RAMs need 50 ps of hold at their inputs, which the registers that feed them
# cannot give at the fast corner; the lead takes most of it from the tree. The pin
# that moves is the RAM buffer's input, or the input of a clock gate that drives
# nothing but that buffer. Each tree net takes one RAM at most: four RAM buffers
# on one upper net had made that net's registers 15 ps late after routing.
set used_nets [dict create]
foreach {iterm net} $ram_clocks {
    set inst [$iterm getInst]
    set ram_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clock [get_name [lindex [get_property $ram_pin clocks] 0]]
    set target [expr {[dict get $earliest $clock] - $settings(ram_clock_lead)}]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set movable [$buffer findITerm A]
    set gate [[[$movable getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [llength [[$movable getNet] getITerms]] == 2} {
        set movable [$gate findITerm CLK]
    }
    set start_net [$movable getNet]
    set start [slow_latency $ram_pin]
    set offset [expr {$start - [slow_latency [driver_pin $start_net]]}]
    lassign [[$movable getInst] getLocation] x y
    set root_net [[[ord::get_db_block] findBTerm [clock_root $start_net]] getNet]

    # Rank the tree's free nets by the latency they would give, wire included
    set ranked {}
    foreach candidate [tree_nets $root_net] {
        if {[dict exists $used_nets $candidate]} continue
        set driver [$candidate getFirstOutput]
        set distance 0.0
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        }
        set predicted [expr {[slow_latency [driver_pin $candidate]] + $offset + $settings(ram_clock_wire_delay) * $distance}]
        set score [expr {abs($predicted - $target)}]
        lappend ranked [list $candidate $score]
    }
    set ranked [lsort -real -index 1 $ranked]

    # Try the best few and keep the nearest to the target
    set best $start_net
    set best_error [expr {abs($start - $target)}]
    foreach item [lrange $ranked 0 7] {
        set candidate [lindex $item 0]
        if {$candidate eq [$movable getNet]} continue
        $movable disconnect
        $movable connect $candidate
        estimate_parasitics -placement
        set latency [slow_latency $ram_pin]
        if {abs($latency - $target) < $best_error} {
            set best $candidate
            set best_error [expr {abs($latency - $target)}]
        }
    }
    if {[$movable getNet] ne $best} {
        $movable disconnect
        $movable connect $best
        estimate_parasitics -placement
    }
    dict set used_nets $best 1
    puts [format "cts: %s/%s at %.1f ps on %s, was %.1f ps; target %.1f ps, earliest register %.1f ps" \
        [plain_name $inst] [[$iterm getMTerm] getName] [slow_latency $ram_pin] [$best getName] $start \
        $target [dict get $earliest $clock]]
}

# Stitch the chains again, leaf by leaf, before repair
source $flow_dir/$level/scan_reorder.tcl
global_connect
estimate_parasitics -placement
report_clock_skew

# Buffer scan_enable again where placement moved its loads
repair_scan_enable

# Repair setup, then hold
repair_timing -setup -setup_margin $settings(setup_margin)
source_layout_hook
unset_dont_use $settings(hold_cells)
repair_hold_timing $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 7_cts
report_stage 7_cts
