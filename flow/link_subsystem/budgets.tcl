# Clock arrivals and the tiles' input budgets for the subsystem's repairs

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "budgets: no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock latency of a block from its timing view: midway between the rise tables
# of its min and max clock tree paths at a clock pin, read at the pin's slew
proc view_clock_latency {liberty pin slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "budgets: $liberty has no pin $pin"
    }
    set total 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        set next_pin [string first "pin(" $text [expr {$start + 1}]]
        if {$at < 0 || ($next_pin >= 0 && $next_pin < $at)
            || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "budgets: $liberty gives $pin no $type"
        }
        set pattern [string cat {lu_table_template\(} $template {\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "budgets: $liberty has no slew template $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set segment 0
        while {$segment < [llength $slews] - 2 && $slew > [lindex $slews [expr {$segment + 1}]]} {
            incr segment
        }
        lassign [lrange $slews $segment [expr {$segment + 1}]] slew0 slew1
        lassign [lrange $delays $segment [expr {$segment + 1}]] delay0 delay1
        set total [expr {$total + $delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    }
    return [expr {$total / 2.0}]
}

# Time the tiles' inputs from the band against their outside share
# The specification (Port budgets) gives each input of a tile's inner edge, the
# station buses, credits and link state, 600 ps outside the tile, counted from
# the mean clock latency of the tile's registers: the band register's clock to
# output and the wire down the spine must end by then. The tile's timing view
# gives the top only the tile's own setup at each pin, which leaves such an
# input up to about 90 ps more, so the top's repairs met the share only where
# the wire happened to be fast: in the layout of the third repairs one bus bit
# of tile 7, 230 um below its station, reached the tile 12.3 ps late in flat
# timing, through three BUFx3 repeaters with 100 to 110 ps of slew.
#
# Each such pin therefore gets a path delay from its port's band registers,
# counted from their clock pins (-ignore_clock_latency), that ends where the
# share ends: the tile's clock arrival at its pin, plus the tile's clock latency
# from its slow view, plus the share, less budget_margin and the latest clock
# arrival among those band registers. The timer adds the tile's setup at the
# pin to a path delay too, so the value is raised by that setup, read from a
# first path delay of 0. A path delay replaces the clock's check on its paths,
# so it is never set looser than that check, counted from the same registers.
# The view's latency, midway between its earliest and latest register, lies 20
# to 30 ps under the mean that flat timing counts from, which errs toward the
# tighter bound.
proc constrain_tile_inputs {corner} {
    global settings
    set clock [get_clocks $settings(budget_clock)]
    set period [get_property $clock period]
    set liberty [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]
    set budget $settings(tile_input_budget)
    set margin $settings(budget_margin)
    set uncertainty $settings(budget_uncertainty)

    # Band registers of each port
    set band {}
    foreach cell [all_registers -cells] {
        if {[regexp {^u_(?:rx_station|tx_station|band_port)([0-9]+)[./]} [get_full_name $cell] -> port]} {
            dict lappend band $port $cell
        }
    }

    # Per port: the latest band register's clock, the tile's clock at its pin and its view's latency
    set plan {}
    foreach port [concat $settings(east_column) $settings(west_column)] {
        set instance [format $settings(tile_instance) $port]
        if {![dict exists $band $port]} {
            error "budgets: no band registers of port $port"
        }
        set registers [dict get $band $port]
        set launch ""
        foreach register $registers {
            set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
            if {![llength $clock_pin]} continue
            set arrival [clock_arrival [get_full_name $clock_pin] $settings(budget_clock) $corner]
            if {$launch eq "" || $arrival > $launch} {
                set launch $arrival
            }
        }
        if {$launch eq ""} {
            error "budgets: no clocked band register of port $port"
        }
        set clock_pin $instance/$settings(tile_core_clock_pin)
        set capture [clock_arrival $clock_pin $settings(budget_clock) $corner]
        set slew [get_property [get_pins $clock_pin] actual_rise_transition_max]
        set latency [view_clock_latency $liberty $settings(tile_core_clock_pin) $slew]
        set pins {}
        foreach pattern $settings(tile_input_patterns) {
            lappend pins {*}[get_pins -quiet $instance/$pattern]
        }
        if {![llength $pins]} {
            error "budgets: $instance has no pins of $settings(tile_input_patterns)"
        }

        # The clock's own check and the share, both from the latest band register's clock pin
        set clock_bound [expr {$period - $uncertainty + $capture - $launch}]
        set share_end [expr {$capture + $latency + $budget - $margin - $launch}]
        lappend plan $registers $pins $clock_bound $share_end
        puts [format "budgets: %s: band registers' latest clock %.1f ps, tile clock pin %.1f ps, view latency %.1f ps; the share ends %.1f ps after the band's clock" \
            $instance $launch $capture $latency $share_end]
    }

    # A first path delay of 0 on every pin gives the tile's setup there
    # All are set before any is read, since each change of the exceptions
    # makes the timer search again.
    foreach {registers pins clock_bound share_end} $plan {
        foreach pin $pins {
            set_max_delay 0 -ignore_clock_latency -from $registers -to $pin
        }
    }
    set bounds {}
    foreach {registers pins clock_bound share_end} $plan {
        foreach pin $pins {
            set path_end [lindex [find_timing_paths -from $registers -to $pin -path_delay max -group_path_count 1] 0]
            if {$path_end eq ""} {
                lappend bounds $registers $pin "" 0
                continue
            }
            set bound [expr {$share_end - [get_property $path_end required]}]
            lappend bounds $registers $pin [expr {min($bound, $clock_bound)}] [expr {$bound < $clock_bound}]
        }
    }

    # The final bounds; a pin that no band register reaches keeps the clock's check alone
    set constrained 0
    set tightened 0
    set unreached 0
    foreach {registers pin bound tighter} $bounds {
        if {$bound eq ""} {
            reset_path -from $registers -to $pin
            incr unreached
            continue
        }
        set_max_delay $bound -ignore_clock_latency -from $registers -to $pin
        incr constrained
        incr tightened $tighter
    }
    puts "budgets: $constrained tile inputs timed from the band, $tightened of them tighter than the clock's check; $unreached reached by no band register"
}
