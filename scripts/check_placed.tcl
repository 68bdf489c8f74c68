# Placed-design check for continuous integration
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal placement or macro, and an unconnected supply pin. Run by the router
# on STAGE_DB with the flow's environment; exits 1 on any failure and when it
# cannot run.

set failures 0
proc fail {text} {
    global failures
    puts "check_placed: FAIL $text"
    incr failures
}

if {[catch {
    source $::env(FLOW_DIR)/common.tcl
    read_kit {slow}
    read_def $::env(STAGE_DB)
} message]} {
    puts "check_placed: FAIL cannot run: $message"
    exit 1
}

# Count queries that match nothing while the constraints are read
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {[llength [::checked_QUERY {*}$options $pattern]] == 0} {
                    incr ::unmatched
                    puts "check_placed: no match: QUERY $pattern"
                }
            }
        } elseif {[llength $found] == 0} {
            incr ::unmatched
            puts "check_placed: no match: QUERY $args"
        }
        return $found
    }]
}
foreach sdc [split $::env(CHECK_SDC_FILES)] {
    if {[catch {read_sdc $sdc} message]} {
        fail "constraints $sdc do not read: $message"
    }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
if {$unmatched} {
    fail "$unmatched constraint queries match nothing"
} else {
    puts "check_placed: pass every constraint query matches"
}

# Unconstrained endpoints
# The router counts as unconstrained a synchronizer's first stage whose only
# start is a reset port, since reset ports carry no input delay, though the
# constraints bound those paths by a maximum delay. Such an endpoint passes
# only where every start is a port and the router reports the path from it
# against that maximum delay.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained*" $line]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        lappend unconstrained $name
        continue
    }
    set bounded 1
    set starts [concat {*}[get_fanin -to $pins -startpoints_only -flat]]
    if {![llength $starts]} {
        set bounded 0
    }
    foreach start $starts {
        if {![get_property $start is_port]} {
            set bounded 0
            break
        }
        with_output_to_variable path { report_checks -path_delay max -from $start -to $pins }
        if {![string match "*max_delay*" $path]} {
            set bounded 0
            break
        }
    }
    if {$bounded} {
        puts "check_placed: note $name is bounded only by a maximum delay from [lmap start $starts {get_full_name $start}]"
    } else {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    foreach name $unconstrained {
        puts "check_placed: unconstrained: $name"
    }
    fail "unconstrained endpoints: [llength $unconstrained], first [lrange $unconstrained 0 9]"
} else {
    puts "check_placed: pass no unconstrained endpoint"
}

# Legal placement and macros
if {[catch {check_placement -verbose} message]} {
    fail "illegal placement: $message"
} else {
    puts "check_placed: pass placement is legal"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
}
puts "check_placed: pass $macros macros placed and fixed"

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "check_placed: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins unconnected"
} else {
    puts "check_placed: pass every supply pin is connected"
}

if {$failures} {
    puts "check_placed: FAIL ($failures)"
    exit 1
}
puts "check_placed: PASS"
