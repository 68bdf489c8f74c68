# Tile clock tree

source $::env(FLOW_DIR)/common.tcl
open_stage 6_scan_stitch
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
    -max_skew $settings(cts_max_skew)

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
report_clock_skew

# Buffer scan_enable again where placement moved its loads
repair_scan_enable

# Repair setup, then hold
repair_timing -setup -setup_margin $settings(setup_margin)
unset_dont_use $settings(hold_cells)
repair_timing -hold -hold_margin $settings(hold_margin)
set_dont_use $settings(dont_use)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 7_cts
report_stage 7_cts
