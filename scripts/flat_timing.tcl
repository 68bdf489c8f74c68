# Flat timing over both levels

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set session "$mode $corner"

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Net of a pin, empty where the pin is unconnected (the timer then answers NULL)
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc cannot_run {message} {
    puts "flat_timing: FAIL $::session: cannot run: $message"
    exit 1
}

# Check the inputs
if {$corner ni {slow fast}} {
    cannot_run "FLAT_CORNER must be slow or fast, not $corner"
}
set top [env_or FLAT_TOP link_subsystem]
set tile_instances [env_or TILE_INSTANCES ""]
set report_file [env_or FLAT_REPORT flat_${mode}_${corner}.rpt]
set names {PLATFORM_DIR KIT_BUILD FLAT_SDC TOP_NETLIST TOP_SPEF}
if {[llength $tile_instances]} {
    lappend names TILE_NETLIST TILE_SPEF
}
foreach name $names {
    if {[env_or $name ""] eq ""} {
        cannot_run "$name is not set"
    }
    if {$name ni {PLATFORM_DIR KIT_BUILD} && (![file readable $::env($name)] || [file size $::env($name)] == 0)} {
        cannot_run "no file $::env($name)"
    }
}

set report [open $report_file w]
set start_time [clock seconds]
proc note {text} {
    puts $::report $text
    puts "flat_timing: $text ([expr {[clock seconds] - $::start_time}] s)"
}
proc table_line {text} {
    puts $::report $text
}

if {[catch {
    # Read the cells of the corner
    # No LEF is read, so the design is linked from Liberty alone and keeps the
    # tiles' hierarchy, which read_spef -path needs.
    set code [dict get {slow SS fast FF} $corner]
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty $::env(KIT_BUILD)/fakeram_256x128.lib
    read_liberty $::env(KIT_BUILD)/fakeregfile_32x46.lib

    # Link both levels
    if {[llength $tile_instances]} {
        read_verilog $::env(TILE_NETLIST)
    }
    read_verilog $::env(TOP_NETLIST)
    link_design $top
    foreach instance $tile_instances {
        if {[llength [get_cells -quiet $instance]] != 1} {
            error "no tile instance $instance in $top"
        }
        if {[llength [get_cells -quiet $instance/*]] == 0} {
            error "$instance has no cells: the tile netlist was not linked"
        }
        # A tile input that nothing drives means that the top was built
        # against other views of the tile than this netlist
        set undriven {}
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "input"} continue
            set net [net_of $pin]
            if {![llength $net] || ![llength [sta::net_driver_pins $net]]} {
                lappend undriven [get_full_name $pin]
            }
        }
        if {[llength $undriven]} {
            error "[llength $undriven] inputs of $instance are undriven, first [lindex $undriven 0]: the tile netlist does not match the views the top was built with"
        }
    }
    note "linked $top with [llength $tile_instances] tiles: [sta::network_leaf_instance_count] leaf cells"

    # Read the extracted wires of each level
    read_spef $::env(TOP_SPEF)
    foreach instance $tile_instances {
        read_spef -path $instance $::env(TILE_SPEF)
    }
}  message]} {
    cannot_run $message
}

# Count drivers that have loads but no wires
# Unloaded outputs (adder carries, unused RAM data) are never extracted and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set partial 0
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} continue
    set net [net_of $pin]
    if {![llength $net]} continue
    set loads [llength [sta::net_load_pins $net]]
    if {$loads} {
        incr missing
        if {$missing <= 10} {
            note "driver without wires: $name ($loads loads)"
        }
    }
}
note "annotation: $missing loaded drivers without wires, $partial partly joined"

# Keep each clock's register arrivals while the constraints are read
# The port-budget helper of the constraints measures every register of a clock
# at each call, and the top's constraints call it some 180 times: on the flat
# design that took over ten minutes. Clock latency does not change between the
# calls, since every driver and load is set before the first port delay, so
# every clock is measured at the first call, before any port delay makes the
# timer search again.
namespace eval ::flat {
    variable arrivals {}
    variable offered {}
}

# Leave the tiles' registers out of the reference of the top's port delays
# Sign-off times the top with the tiles as macros, so its port delays count from
# the mean arrival at the top's own registers, and a clock that reaches none of
# them (each lane clock) is taken at its port. The flat run keeps that meaning.
proc ::flat::own {pin} {
    set name [get_full_name $pin]
    foreach instance $::tile_instances {
        if {[string match $instance/* $name]} {
            return 0
        }
    }
    return 1
}

# Each helper's answer with the top's own registers only: {corner {pin latency}}
# from sinks, {name pins means} from measure
proc ::flat::top_only {helper found} {
    if {$helper eq "::clock_arrival::sinks"} {
        set kept {}
        dict for {corner pins} $found {
            dict for {pin latency} $pins {
                if {[::flat::own $pin]} {
                    dict set kept $corner $pin $latency
                }
            }
        }
        return $kept
    }
    lassign $found name pins means
    set kept {}
    set times {}
    dict for {pin corners} $pins {
        if {![::flat::own $pin]} continue
        dict set kept $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    return [list $name $kept $means]
}

proc ::flat::remember {helper} {
    if {[info procs $helper] eq "" || [string match "*::flat::arrivals*" [info body $helper]]} {
        return
    }
    catch {rename ${helper}_measured {}}
    rename $helper ${helper}_measured
    proc $helper {clock} [string map [list HELPER $helper] {
        set key [list HELPER $clock]
        if {![dict exists $::flat::arrivals $key]} {
            foreach other [concat [list $clock] [lmap each [all_clocks] {get_name $each}]] {
                set other_key [list HELPER $other]
                if {[dict exists $::flat::arrivals $other_key] || [catch {HELPER_measured $other} found]} continue
                dict set ::flat::arrivals $other_key $found
                dict set ::flat::offered $other_key [::flat::top_only HELPER $found]
            }
        }
        return [dict get $::flat::offered $key]
    }]
}
rename ::source ::flat::plain_source
proc ::source {args} {
    set status [catch {uplevel 1 [list ::flat::plain_source {*}$args]} result options]
    ::flat::remember ::clock_arrival::sinks
    ::flat::remember ::clock_arrival::measure
    return -options $options $result
}

# Latency of every register of a clock, tiles included: {pin latency}
proc ::flat::latencies {clock} {
    foreach helper {::clock_arrival::sinks ::clock_arrival::measure} {
        set key [list $helper $clock]
        if {![dict exists $::flat::arrivals $key]} continue
        set found [dict get $::flat::arrivals $key]
        set pins {}
        if {$helper eq "::clock_arrival::sinks"} {
            dict for {corner times} $found {
                set pins $times
            }
        } else {
            dict for {pin corners} [lindex $found 1] {
                dict set pins $pin [sta::time_sta_ui [lindex [dict values $corners] 0]]
            }
        }
        return $pins
    }
    return {}
}

# Read the constraints of the mode, clocks propagated
set ::clock_tree_built 1
if {[catch {
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    cannot_run "constraints: $message"
}
rename ::source {}
rename ::flat::plain_source ::source
note "read $::env(FLAT_SDC)"

# Bound the crossings inside each tile as the tile's own constraints do
# The top's constraints time the tiles as macros and so hold none of the
# tiles' crossing exceptions. Without them the flat run times the Gray pointers,
# the L0 state and the ring toggles as single-clock paths, and the pointers and
# toggles fail their hold by some 350 ps. Each of these crossings passes a
# two-flop synchronizer, so its setup is bounded to 900 ps and its hold is not
# checked, in both modes.
set crossing_bound 900
if {[llength $tile_instances]} {
    set lane_clocks {}
    foreach instance $tile_instances {
        regexp {([0-9]+)$} $instance -> port
        lappend lane_clocks {*}[get_clocks -quiet port${port}_lane*_rx_clk]
    }
    if {[llength $lane_clocks] != 4 * [llength $tile_instances]} {
        cannot_run "found [llength $lane_clocks] lane clocks for [llength $tile_instances] tiles"
    }
    set core_clock [get_clocks core_clk]
    set ring_clock [get_clocks ring_clk]
    foreach {from to} [list $lane_clocks $core_clock $core_clock $lane_clocks $ring_clock $core_clock $core_clock $ring_clock] {
        set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
        set_false_path -hold -from $from -to $to
    }
    note "crossings inside the tiles bounded to $crossing_bound ps: [llength $lane_clocks] lane clocks and core_clk both ways, ring_clk and core_clk both ways"
}

# Derate the RAMs
# The top's constraints leave the RAMs to the tiles' timing views, which carry
# their derate. Flat, the RAMs are cells of the design, and their Liberty is
# typical only, so they get the tile's 10% here.
set rams [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
if {[llength $tile_instances] && [llength $rams] != 2} {
    cannot_run "RAM Liberty cells not found for the derate"
}
set_timing_derate -cell_delay -early 0.90 $rams
set_timing_derate -cell_delay -late 1.10 $rams

# Mean latency of a clock over the registers below an instance
proc mean_latency {clock prefix} {
    set key [list $clock $prefix]
    if {[dict exists $::flat::means $key]} {
        return [dict get $::flat::means $key]
    }
    set total 0.0
    set count 0
    dict for {pin latency} [::flat::latencies $clock] {
        if {$prefix eq "" || [string match $prefix/* [get_full_name $pin]]} {
            set total [expr {$total + $latency}]
            incr count
        }
    }
    set mean [expr {$count ? $total / $count : ""}]
    dict set ::flat::means $key $mean
    return $mean
}
set ::flat::means {}

# Earliest and latest time at a tile's edge pins, from the mean latency of the
# tile's own registers of the launching clock
# The timer keeps no arrival at a hierarchical pin, so an output is taken at its
# driver inside the tile and an input at its loads inside the tile.
proc edge_times {pins prefix direction} {
    set early ""
    set late ""
    foreach pin $pins {
        set net [net_of $pin]
        if {![llength $net]} continue
        set leaves [expr {$direction eq "out" ? [sta::net_driver_pins $net] : [sta::net_load_pins $net]}]
        foreach leaf $leaves {
            if {![string match $prefix/* [get_full_name $leaf]]} continue
            with_output_to_variable text { report_arrival -digits 3 $leaf }
            foreach line [split $text "\n"] {
                if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
                set mean [mean_latency $clock $prefix]
                if {$mean eq ""} continue
                foreach value [list $rise_early $fall_early] {
                    if {[string is double -strict $value] && ($early eq "" || $value - $mean < $early)} {
                        set early [expr {$value - $mean}]
                    }
                }
                foreach value [list $rise_late $fall_late] {
                    if {[string is double -strict $value] && ($late eq "" || $value - $mean > $late)} {
                        set late [expr {$value - $mean}]
                    }
                }
            }
        }
    }
    return [list $early $late]
}

proc slack_text {value} {
    if {$value eq "" || $value > 1e20} {
        return "-"
    }
    return [format %.1f $value]
}

# Setup and hold over the whole design
# Lane and core clocks differ by 5,600 ppm, so the timer finds no common period;
# their crossings are bounded by set_max_delay alone.
suppress_msg 1010
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
table_line "Flat timing of $top, mode $mode, corner $corner"
table_line ""
table_line [format "%-8s %-6s %10s %12s %10s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
table_line [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
table_line ""
note [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]

# Worst endpoints of each group, setup and hold
foreach side {max min} {
    table_line "Worst $side paths of each group"
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format end
    }
    table_line $text
}

# Worst setup and hold path in full
foreach side {max min} {
    with_output_to_variable text {
        report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
    }
    table_line "Worst $side path"
    table_line $text
}

# Worst paths across a tile edge
set clock_pins {core_clk ring_clk lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk}
if {[llength $tile_instances]} {
    set edge_pins {}
    foreach instance $tile_instances {
        foreach pin [get_pins $instance/*] {
            if {[lindex [split [get_full_name $pin] /] end] ni $clock_pins} {
                lappend edge_pins $pin
            }
        }
    }
    foreach side {max min} {
        table_line "Worst $side paths across a tile edge"
        table_line [format "%9s  %-60s %-60s" Slack Startpoint Endpoint]
        set path_ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        foreach path_end [lrange $path_ends 0 19] {
            table_line [format "%9s  %-60s %-60s" [slack_text [get_property $path_end slack]] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
        table_line ""
    }
    set worst [lindex [find_timing_paths -through $edge_pins -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} {
        set start [get_property $worst startpoint]
        set from [expr {[llength [get_ports -quiet [get_full_name $start]]] ? "-from" : "-through"}]
        with_output_to_variable text {
            report_checks $from $start -through $edge_pins -to [get_property $worst endpoint] \
                -path_delay max -format full_clock_expanded -fields {fanout cap slew}
        }
        table_line "Worst setup path across a tile edge"
        table_line $text
    }
}

# Clock arrival at each tile's registers against the top's own
if {[llength $tile_instances]} {
    table_line "Mean clock latency at the registers (ps)"
    table_line [format "%-20s %9s %s" Clock Top [join [lmap instance $tile_instances {format %9s $instance}] ""]]
    foreach label {core_clk ring_clk lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk} {
        set top_mean 0.0
        set count 0
        dict for {pin latency} [::flat::latencies $label] {
            if {[::flat::own $pin]} {
                set top_mean [expr {$top_mean + $latency}]
                incr count
            }
        }
        set line [format "%-20s %9s" $label [expr {$count ? [format %.1f [expr {$top_mean / $count}]] : "-"}]]

        # Name each tile's lane clock after its port
        foreach instance $tile_instances {
            regexp {([0-9]+)$} $instance -> port
            set clock [expr {[string match lane* $label] ? "port${port}_$label" : $label}]
            set mean [mean_latency $clock $instance]
            append line [format %9s [expr {$mean eq "" ? "-" : [format %.1f $mean]}]]
        }
        table_line $line
    }
    table_line ""
}

# Orientation of each tile, from the top's DEF
set orientation {}
set def_file [env_or TOP_DEF ""]
if {$def_file ne "" && [file readable $def_file]} {
    set handle [open $def_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?[0-9]+\s+-?[0-9]+\s*\)\s+(\S+)} $line -> name orient]} {
            if {$name in $tile_instances} {
                dict set orientation $name $orient
            }
        }
        if {[string match "END COMPONENTS*" $line]} break
    }
    close $handle
}

proc orientation_of {instance} {
    if {[dict exists $::orientation $instance]} {
        return [dict get $::orientation $instance]
    }
    return -
}

# Port budgets of each tile in place
# Each group is timed through the tile's pins. Its edge times are the earliest
# and latest times at those pins, counted from the mean latency of the tile's
# own registers of the launching clock, as the tile's constraints count their
# port delays. The latest must stay within the budget: the outside's share for
# an input (its input delay), the inside's share for an output (period less
# uncertainty and output delay). An input must also not arrive earlier than the
# tile's constraints allow by their minimum input delay.
set inner_inputs {tx_tlp_valid tx_tlp_data* tx_tlp_sop* tx_tlp_eop* rx_tlp_ready}
set inner_outputs {rx_tlp_valid rx_tlp_data* rx_tlp_sop* rx_tlp_eop* rx_tlp_error tx_tlp_ready}
set side_inputs {credit_release_* credit_rx_empty link_state*}
set side_outputs {credit_tx_limit_* link_dl_up link_retrain}
# Budgets in ps as the specification derives them (Port budgets): the outside
# share of each input group and the inside share of each output group. The last
# field is the earliest an input may arrive, the tile's minimum input delay, which
# is -155 ps for lane data because it may come as early as the edge at the tile's
# clock pin.
set groups {
    {station in} inner_inputs in 600 0
    {station out} inner_outputs out 320 0
    {band in} side_inputs in 600 0
    {band out} side_outputs out 320 0
    {lane in} {lane*_rx_data*} in 350 -155
    {lane out} {lane*_tx_data*} out 620 0
    {ring in} {ring_in_*} in 2000 0
    {ring out} {ring_out_*} out 1970 0
}

# Shift mode gives every tile port 3.0 ns outside a 10 ns cycle, so 6,970 ps inside
if {$mode eq "shift"} {
    set groups [concat {*}[lmap {group patterns direction budget floor} $groups {
        list $group $patterns $direction [expr {$direction eq "in" ? 3000 : 6970}] $floor
    }]]
}

# Registers of each port in the north band: its two relay stations and the band's credit and link registers
set band_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_(?:rx_station|tx_station|band_port)([0-9]+)[./]} $name -> port]} {
        dict lappend band_registers $port $cell
    }
}

set budget_failures 0
set budget_paths {}
set station_slacks {}
if {[llength $tile_instances]} {
    table_line "Port budgets in place (ps; edge times against the tile's mean register latency)"
    table_line [format "%-9s %-6s %-12s %7s %9s %9s %9s %9s  %-7s %-50s" Tile Orient Group Budget Setup "Edge max" Hold "Edge min" Verdict "Worst setup endpoint"]
    foreach instance $tile_instances {
        regexp {([0-9]+)$} $instance -> port
        puts "flat_timing: port budgets of $instance ([expr {[clock seconds] - $::start_time}] s)"
        set band_cells [expr {[dict exists $band_registers $port] ? [dict get $band_registers $port] : {}}]
        foreach {group patterns direction budget floor} $groups {
            if {[info exists $patterns]} {
                set patterns [set $patterns]
            }
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $instance/$pattern]
            }
            if {![llength $pins]} {
                table_line [format "%-9s %-6s %-12s  no pins" $instance "" $group]
                incr budget_failures
                continue
            }

            # Time the station and band groups only against that port's registers in the band
            set ends {}
            if {[regexp {^(station|band) } $group]} {
                if {![llength $band_cells]} {
                    table_line [format "%-9s %-6s %-12s  no band registers of port %s" $instance "" $group $port]
                    incr budget_failures
                    continue
                }
                set ends [expr {$direction eq "in" ? [list -from $band_cells] : [list -to $band_cells]}]
            }
            set result {}
            foreach side {max min} {
                set path_end [lindex [find_timing_paths {*}$ends -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path_end eq "" || [get_property $path_end slack] > 1e20} {
                    lappend result "" ""
                    continue
                }
                lappend result [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
            }
            lassign $result setup setup_end hold hold_end
            lassign [edge_times $pins $instance $direction] edge_min edge_max
            if {$setup eq ""} {
                table_line [format "%-9s %-6s %-12s  no constrained path" $instance [orientation_of $instance] $group]
                incr budget_failures
                continue
            }

            # Judge the edge times against the budget
            set verdict within
            if {$edge_max eq ""} {
                set verdict untimed
            } elseif {$edge_max > $budget} {
                set verdict over
            } elseif {$direction eq "in" && $edge_min ne "" && $edge_min < $floor} {
                set verdict early
            }
            if {$verdict ne "within"} {
                incr budget_failures
                lappend budget_paths $instance $group $pins $ends [expr {$verdict eq "early" ? "min" : "max"}]
            }
            if {$group eq "station in" || $group eq "station out"} {
                dict lappend station_slacks $instance $setup $hold
            }
            table_line [format "%-9s %-6s %-12s %7s %9s %9s %9s %9s  %-7s %-50s" $instance [orientation_of $instance] $group $budget \
                [slack_text $setup] [slack_text $edge_max] [slack_text $hold] [slack_text $edge_min] $verdict $setup_end]
        }
    }
    table_line ""
    note "port budgets: $budget_failures groups over budget, early or untimed in [llength $tile_instances] tiles"
}

# Reset spread of each tile in place
# The specification bounds each reset's spread to 900 ps from the subsystem's
# ports and gives 450 ps of it to the top and 450 ps to the tile (Port budgets).
# The worst path through each reset pin of a tile is split where it enters the
# tile, at the first cell pin inside it, so the tile's own port wire counts in
# the top's share. The tile's share keeps the endpoint's recovery or setup margin,
# as the tile's own bound does.
set reset_spread 900
set reset_top_share 450
set reset_tile_share 450
set reset_failures 0
set reset_paths {}
if {[llength $tile_instances]} {
    table_line "Reset spread in place (ps; top share to the first cell inside the tile, tile share from there to the register)"
    table_line [format "%-9s %-6s %-11s %9s %9s %9s %9s  %-7s %-50s" Tile Orient Reset "Top" "Slack" "Tile" "Slack" Verdict "Endpoint"]
    foreach instance $tile_instances {
        foreach reset {core_rst_n rx_rst_n ring_rst_n} {
            set pin [get_pins -quiet $instance/$reset]
            set text ""
            if {[llength $pin]} {
                with_output_to_variable text {
                    report_checks -through $pin -path_delay max -fields {input_pins} -digits 3
                }
            }

            # Read the entry into the tile, the endpoint and its times from the report
            # The timer's path objects lose their pins on the flat design, so the text is read.
            set entry ""
            set arrival ""
            set required ""
            set endpoint ""
            foreach line [split $text "\n"] {
                if {$endpoint eq "" && [regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
                if {$entry eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]
                    && [string match $instance/* $name]} {
                    set entry $time
                }
                if {$arrival eq ""} {
                    regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival
                }
                if {$required eq ""} {
                    regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required
                }
            }
            if {$arrival eq "" || $required eq ""} {
                table_line [format "%-9s %-6s %-11s  no constrained path" $instance [orientation_of $instance] $reset]
                incr reset_failures
                continue
            }
            if {$entry eq ""} {
                table_line [format "%-9s %-6s %-11s  worst path does not enter the tile" $instance [orientation_of $instance] $reset]
                incr reset_failures
                continue
            }
            set margin [expr {$required - $reset_spread}]
            set tile_share [expr {$arrival - $entry}]
            set top_slack [expr {$reset_top_share - $entry}]
            set tile_slack [expr {$reset_tile_share + $margin - $tile_share}]
            set verdict within
            if {$top_slack < 0 || $tile_slack < 0} {
                set verdict over
                incr reset_failures
                lappend reset_paths $instance $reset $pin
            }
            table_line [format "%-9s %-6s %-11s %9.1f %9.1f %9.1f %9.1f  %-7s %-50s" $instance [orientation_of $instance] $reset \
                $entry $top_slack $tile_share $tile_slack $verdict $endpoint]
        }
    }
    table_line ""
    note "reset spread: $reset_failures resets over their share or untimed in [llength $tile_instances] tiles"
}
foreach {instance reset pin} $reset_paths {
    with_output_to_variable text {
        report_checks -through $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew input_pins}
    }
    table_line "Worst path through $instance/$reset"
    table_line $text
}

# Path of each group outside its budget, at its worst side
foreach {instance group pins ends side} $budget_paths {
    with_output_to_variable text {
        report_checks {*}$ends -through $pins -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
    }
    table_line "Worst $side path of $instance $group"
    table_line $text
}

# The farthest tiles against their stations in the north band
foreach instance {u_tile3 u_tile7} {
    if {![dict exists $station_slacks $instance]} continue
    set values [lsearch -all -inline -not -exact [dict get $station_slacks $instance] ""]
    if {![llength $values]} continue
    lassign [dict get $station_slacks $instance] in_setup in_hold out_setup out_hold
    note [format "$session: %s and its stations: setup %s ps in, %s ps out; hold %s ps in, %s ps out" $instance \
        [slack_text $in_setup] [slack_text $out_setup] [slack_text $in_hold] [slack_text $out_hold]]
}

# Verdict
# A driver without wires is timed as if its net had none, which flatters the
# run, so the annotation counts against it as the slacks and budgets do.
close $report
set faults {}
if {$budget_failures} {
    lappend faults "$budget_failures budget groups over budget, early or untimed"
}
if {$reset_failures} {
    lappend faults "$reset_failures resets over their share or untimed"
}
if {$missing} {
    lappend faults "$missing loaded drivers without wires"
}
if {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $faults]} {
    puts [format "flat_timing: PASS %s: setup WNS %.1f ps, hold WNS %.1f ps (%s)" $session $setup_wns $hold_wns $report_file]
    exit 0
}
puts [format "flat_timing: FAIL %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s (%s)" \
    $session $setup_wns $setup_tns $hold_wns $hold_tns [join [lmap fault $faults {string cat ", " $fault}] ""] $report_file]
exit 1
