# Register clock skew and hold cells of the routed tile

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 50.0}]
set hold_cell_limit [expr {[info exists ::env(HOLD_CELL_LIMIT)] ? $::env(HOLD_CELL_LIMIT) : 1000}]
set judged_clocks [expr {[info exists ::env(SKEW_CLOCKS)] ? $::env(SKEW_CLOCKS) : "core_clk"}]

proc fail {message} {
    puts "clock_skew_report: FAIL $message"
    exit 1
}

# Read the database and its extracted wires at one corner
# Every input must be there; a report without them is a failure, never a pass.
if {[catch {
    foreach name {STAGE_DB STAGE_SPEF SDC_FILE FLOW_DIR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach input [list $::env(STAGE_DB) $::env(STAGE_SPEF) $::env(SDC_FILE)] {
        if {![file readable $input] || [file size $input] == 0} {
            error "no file $input"
        }
    }
    source $::env(FLOW_DIR)/common.tcl
    read_kit [list $corner]
    if {[file extension $::env(STAGE_DB)] eq ".def"} {
        read_def $::env(STAGE_DB)
    } else {
        read_db $::env(STAGE_DB)
    }
    read_spef $::env(STAGE_SPEF)
    set ::clock_tree_built 1
    read_constraints
} message]} {
    fail "cannot run: $message"
}
puts "clock_skew_report: read $::env(STAGE_DB) and $::env(STAGE_SPEF) at $corner"

# Count hold cells: the cells that hold repair inserted, which it names hold*
# Port and scan buffers that repair resized to delay cells are counted apart,
# since the flow places them whatever the hold slack.
set hold_cells 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    } elseif {[string match HB* [[$inst getMaster] getName]]} {
        incr resized
    }
}
puts "clock_skew_report: hold cells $hold_cells, limit $hold_cell_limit; other delay cells $resized"

# Take a register's latency midway between its early and late arrival
# The constraints derate early and late alike, so the midpoint is the underated arrival.
proc pin_latency {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock [expr {$edge eq "rise" ? "^" : "v"}]) "
    foreach line [split $text "\n"] {
        if {[string first $head $line] != 0} continue
        set values [string range $line [string length $head] end]
        if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)} $values -> rise_early rise_late fall_early fall_late]} continue
        if {$edge eq "rise"} {
            set early $rise_early
            set late $rise_late
        } else {
            set early $fall_early
            set late $fall_late
        }
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Collect each clock's latencies at register and RAM clock pins, without clock gates
# RAM clock pins count as registers, as in release 1.1's figure; the flops'
# own spread is printed beside it.
set dump ""
if {[info exists ::env(LATENCY_DUMP)]} {
    set dump [open $::env(LATENCY_DUMP) w]
}
set failures {}
puts [format "clock_skew_report: %-14s %9s %9s %9s %9s %9s" Clock Pins Min Max Spread Flops]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set latencies {}
    set flop_latencies {}
    set missing 0
    set on_port 0
    foreach edge {rise fall} {
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {[string match ICG* $master]} continue
            foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
                if {[llength [get_ports -quiet [get_full_name $driver]]]} {
                    incr on_port
                }
            }
            set latency [pin_latency $pin $name $edge]
            if {$latency eq ""} {
                incr missing
                continue
            }
            set latency [expr {$latency - $edge_time}]
            lappend latencies $latency
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend flop_latencies $latency
            }
            if {$dump ne ""} {
                set net [get_full_name [get_nets -of_objects $pin]]
                puts $dump [format "%s %.2f %s %s" $name $latency [get_full_name $pin] $net]
            }
        }
    }
    if {![llength $latencies]} {
        if {$name in $judged_clocks} {
            lappend failures "$name has no clocked registers"
        }
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$high - $low}]
    set flop_spread [expr {[llength $flop_latencies] ? [tcl::mathfunc::max {*}$flop_latencies] - [tcl::mathfunc::min {*}$flop_latencies] : 0.0}]
    puts [format "clock_skew_report: %-14s %9d %9.1f %9.1f %9.1f %9.1f" $name [llength $latencies] $low $high $spread $flop_spread]
    if {$name ni $judged_clocks} continue
    if {$missing} {
        lappend failures "$name: $missing registers without an arrival"
    }
    if {$high <= 0.0 || $on_port} {
        lappend failures "$name has no tree: $on_port register clock pins on the port's own net"
    } elseif {$spread > $skew_limit} {
        lappend failures [format "%s spreads %.1f ps, over %.1f ps" $name $spread $skew_limit]
    }
}
if {$dump ne ""} {
    close $dump
}
foreach name $judged_clocks {
    if {![llength [get_clocks -quiet $name]]} {
        lappend failures "no clock $name"
    }
}
if {$hold_cells > $hold_cell_limit} {
    lappend failures "$hold_cells hold cells, over $hold_cell_limit"
}

# Verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_skew_report: FAIL $failure"
    }
    exit 1
}
puts "clock_skew_report: PASS $corner: [join $judged_clocks {, }] within $skew_limit ps, $hold_cells hold cells"
