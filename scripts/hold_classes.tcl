# Hold cells and their paths

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]

proc cannot_run {message} {
    puts "hold_classes: FAIL $::level $::corner: cannot run: $message"
    exit 1
}

# Read the routed database and one corner's extracted wires, as sign-off does
if {[catch {
    foreach name {STAGE_DB STAGE_SPEF SDC_FILE HOLD_OUT} {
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
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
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
set out $::env(HOLD_OUT)
file mkdir $out
set block [ord::get_db_block]
puts "hold_classes: $level $corner: read $::env(STAGE_DB) and $::env(STAGE_SPEF)"

# Name of a pin's owner as inst/pin or port
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Write every cell with its master, place, driver and loads
# Python walks the chains from this list, so only pin names and masters are kept.
set handle [open $out/cells.tsv w]
puts $handle "name\tmaster\tx\ty\tinput_net\toutput_net"
set pins_handle [open $out/nets.tsv w]
puts $pins_handle "net\tdriver\tloads"
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set entry "[iterm_name $iterm]:[[[$iterm getInst] getMaster] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "[$bterm getName]:port"
        } else {
            lappend loads "[$bterm getName]:port"
        }
    }
    puts $pins_handle "[$net getName]\t$driver\t[join $loads { }]"
}
close $pins_handle
set held 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* $master] \
            || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
    lassign [$inst getLocation] x y
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            set output [$net getName]
        } elseif {$input eq ""} {
            set input [$net getName]
        }
    }
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $master [microns $x] [microns $y] $input $output]
    if {[string match hold* [$inst getName]]} {
        incr held
    }
}
close $handle
puts "hold_classes: $level: $held hold cells written to $out/cells.tsv"

# Worst hold path through each hold cell, and every scan input
# Each report holds the clock paths, so skew and the uncommon part are read from it.
set hold_outputs {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set y [$inst findITerm Y]
    if {$y ne "NULL" && [$y getNet] ne "NULL"} {
        lappend hold_outputs [get_pins [$inst getName]/Y]
    }
}
set scan_inputs [get_pins -quiet -hierarchical */SI]
set count 100000
with_output_to_variable text {
    report_checks -path_delay min -through $hold_outputs -endpoint_path_count 1 -group_path_count $count -format json
}
set handle [open $out/hold_paths.json w]
puts $handle $text
close $handle
puts "hold_classes: $level: paths through [llength $hold_outputs] hold cells in $out/hold_paths.json"
if {[llength $scan_inputs]} {
    with_output_to_variable text {
        report_checks -path_delay min -to $scan_inputs -endpoint_path_count 1 -group_path_count $count -format json
    }
    set handle [open $out/scan_paths.json w]
    puts $handle $text
    close $handle
    puts "hold_classes: $level: paths to [llength $scan_inputs] scan inputs in $out/scan_paths.json"
}

# Extra paths named by the caller, such as the tile pins at the top
if {[info exists ::env(HOLD_EXTRA_TO)] && $::env(HOLD_EXTRA_TO) ne ""} {
    set pins [get_pins -quiet $::env(HOLD_EXTRA_TO)]
    with_output_to_variable text {
        report_checks -path_delay min -to $pins -endpoint_path_count 1 -group_path_count $count -format json
    }
    set handle [open $out/extra_paths.json w]
    puts $handle $text
    close $handle
    puts "hold_classes: $level: paths to [llength $pins] named pins in $out/extra_paths.json"
}
if {[info exists ::env(HOLD_EXTRA_THROUGH)] && $::env(HOLD_EXTRA_THROUGH) ne ""} {
    set pins [get_pins -quiet $::env(HOLD_EXTRA_THROUGH) -filter "direction == output"]
    with_output_to_variable text {
        report_checks -path_delay min -through $pins -endpoint_path_count 1 -group_path_count $count -format json
    }
    set handle [open $out/through_paths.json w]
    puts $handle $text
    close $handle
    puts "hold_classes: $level: paths through [llength $pins] named outputs in $out/through_paths.json"
}

puts "hold_classes: PASS $level $corner: tables in $out"
