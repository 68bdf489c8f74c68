# Clock insertion delay and skew of a routed level

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]

proc cannot_run {message} {
    puts "clock_report: FAIL $::level $::corner: cannot run: $message"
    exit 1
}

# Read the routed database and its extracted wires at one corner
if {[catch {
    foreach name {STAGE_DB STAGE_SPEF SDC_FILE CLOCK_TABLE} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    foreach input [list $::env(STAGE_DB) $::env(STAGE_SPEF) $::env(SDC_FILE)] {
        if {![file readable $input] || [file size $input] == 0} {
            error "no file $input"
        }
    }
    source $::env(FLOW_DIR)/common.tcl
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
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
    cannot_run $message
}
puts "clock_report: $level $corner: read $::env(STAGE_DB) and $::env(STAGE_SPEF)"

# Latency of a register's active edge, midway between early and late
proc pin_latency {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock [expr {$edge eq "rise" ? "^" : "v"}]) "
    foreach line [split $text "\n"] {
        if {[string first $head $line] != 0} continue
        if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)} [string range $line [string length $head] end] -> rise_early rise_late fall_early fall_late]} continue
        lassign [expr {$edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Registers of each clock, without macros, tiles and clock gates
set rows {}
set unclocked {}
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set latencies {}
    set on_port 0
    foreach edge {rise fall} {
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set drives_clock 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} continue
            foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
                if {[llength [get_ports -quiet [get_full_name $driver]]]} {
                    incr on_port
                }
            }
            set latency [pin_latency $pin $name $edge]
            if {$latency ne ""} {
                lappend latencies [expr {$latency - $edge_time}]
            }
        }
    }
    if {![llength $latencies]} {
        dict lappend unclocked [regsub -all {[0-9]+} $name *] $name
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {$high <= 0.0 || $on_port} {
        incr failures
        lappend rows [format "%-15s %-20s %-6s %9d  no tree: %d registers on the clock port's own net" $level $name $corner [llength $latencies] $on_port]
        continue
    }
    lappend rows [format "%-15s %-20s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $level $name $corner [llength $latencies] $low $mean $high [expr {$high - $low}]]
}

# Clocks that pass the level to its blocks, one row for each name pattern
dict for {pattern names} $unclocked {
    lappend rows [format "%-15s %-20s %-6s %9d  no own registers (%d clocks)" $level $pattern $corner 0 [llength $names]]
}

# Write the rows of this level and corner
set handle [open $::env(CLOCK_TABLE) w]
foreach row $rows {
    puts $handle $row
    puts "clock_report: $row"
}
close $handle

if {$failures || ![llength [all_clocks]]} {
    puts "clock_report: FAIL $level $corner: $failures clocks without a tree"
    exit 1
}
puts "clock_report: PASS $level $corner: [llength [all_clocks]] clocks"
