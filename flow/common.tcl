# Layout procedures shared by the stages

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $layout_dir
source $flow_dir/settings/$level.tcl
set_thread_count $settings(threads)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read technology, cells and the timing corners given (slow and fast unless named)
# Setup is judged at SS 0.63 V 100 C and hold at FF 0.77 V 0 C. The RAMs have
# typical Liberty only, so their copies serve both corners under the SDC's derate.
proc read_kit {{corners {slow fast}}} {
    global platform_dir
    set lib $platform_dir/lib/NLDM
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef [env_or REPLAY_RAM_LEF $platform_dir/lef/fakeram_256x128.lef]
    read_lef $platform_dir/lef/fakeregfile_32x46.lef
    foreach block [env_or BLOCK_LEFS ""] {
        read_lef $block
    }

    define_corners {*}$corners
    foreach corner $corners {
        set code [dict get {slow SS fast FF typical TT} $corner]
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        }
        read_liberty -corner $corner $::env(KIT_BUILD)/fakeram_256x128.lib
        read_liberty -corner $corner $::env(KIT_BUILD)/fakeregfile_32x46.lib
        foreach block [env_or BLOCK_LIBS_[string toupper $corner] ""] {
            read_liberty -corner $corner $block
        }
    }
}

# Set wire parasitics for estimates
proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::settings(clock_wire_layer)
}

# Read the constraints of the functional mode
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Buffer the scan_enable tree against slew and capacitance limits
# Functional mode holds scan_enable at 0, under which repair leaves its net
# alone, so the case is lifted for this repair and set again after it. Sign-off
# checks the tree's slew in both modes.
proc repair_scan_enable {} {
    global settings
    set port [get_ports $settings(scan_enable_port)]
    unset_case_analysis $port
    set_max_fanout $settings(scan_enable_fanout) [current_design]
    repair_design -slew_margin $settings(slew_margin) -cap_margin $settings(cap_margin)
    set_case_analysis 0 $port
}

# Repair hold to the margin
# The tool setup's hook may replace this with the router's own options.
proc repair_hold_timing {margin} {
    repair_timing -hold -hold_margin $margin
}

# Source the router's own steps from the tool setup's hook
proc source_layout_hook {} {
    set hook [env_or LAYOUT_HOOK ""]
    if {$hook eq ""} {
        error "no LAYOUT_HOOK: the tool setup's hook names the router's own steps"
    }
    uplevel #0 [list source $hook]
    if {[info commands repair_extracted_timing] eq ""} {
        error "the hook $hook has no repair_extracted_timing"
    }
}

# Open the database of an earlier stage
proc open_stage {name} {
    global layout_dir
    read_kit
    read_db $layout_dir/$name.odb
    set_wire_values
    read_constraints
    set_dont_use $::settings(dont_use)
}

# Save a stage as database and DEF
proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}

# Report one summary line for the run table
# WNS and TNS are the worst over both corners at setup, hold the worst at hold.
proc report_stage {name {overflow "-"} {drc "-"}} {
    global layout_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%-14s WNS %8.1f ps  TNS %10.1f ps  hold %7.1f ps  overflow %s  DRC %s  cells %d  area %.1f um2  macros %.1f um2  utilization %.1f%%" \
        $name $wns $tns $hold $overflow $drc $cells $cell_area $macro_area $utilization]
    puts "summary: $line"
    set out [open $layout_dir/summary.txt a]
    puts $out $line
    close $out
}

# Pad the full adders and wide XORs of the CRC trees, ahead of each legalization
# They are the most pin-dense cells of the tile. Packed at the target density,
# the receive and transmit LCRC trees left the global route over capacity.
proc pad_dense_cells {} {
    set masters {}
    foreach base $::settings(padded_masters) {
        foreach vt {R L SL} {
            lappend masters ${base}_ASAP7_75t_$vt
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
}

# Name of an instance without the escapes of its brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Total overflow in tracks of a congestion report, 0 for an empty or missing one
proc congestion_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set total 0
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $handle]] {
        incr total $tracks
    }
    close $handle
    return $total
}

# Count the markers of a router violation report
proc drc_count {report} {
    if {![file exists $report]} {
        return "-"
    }
    set handle [open $report]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

# Instances whose names match any of the patterns
proc insts_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Convert microns to database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Zone of every standard cell
# Registers and cells that keep a unit name are seeded from the zone patterns, macros
# by master, cells on a port's net by its side (lane side or inner side). Logic then
# takes the zone of the cells it drives, wave by wave back from the seeds, so that it
# lands beside the registers that capture it. What drives no labelled cell takes the
# zone most common among its labelled neighbours, wave by wave.
proc label_zones {} {
    global settings
    set block [ord::get_db_block]
    set label [dict create]
    foreach {zone nominal} $settings(zones) {
        foreach inst [insts_matching $settings(zone_units,$zone)] {
            if {![dict exists $label $inst]} {
                dict set label $inst $zone
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $settings(eb_ram_master)} {
            dict set label $inst lane
        } elseif {$master eq $settings(replay_ram_master)} {
            dict set label $inst replay
        }
    }

    # Loads, drivers and neighbours through signal nets
    # Neighbours are counted through nets of small fanout only.
    set loads [dict create]
    set drivers [dict create]
    set neighbours [dict create]
    set port_zone [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        set iterms [$net getITerms]
        set sources {}
        set sinks {}
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                lappend sources [$iterm getInst]
            } else {
                lappend sinks [$iterm getInst]
            }
        }
        foreach source $sources {
            dict lappend loads $source {*}$sinks
        }
        foreach sink $sinks {
            dict lappend drivers $sink {*}$sources
        }
        set insts [lsort -unique [concat $sources $sinks]]
        foreach bterm [$net getBTerms] {
            set side inner
            foreach pattern $settings(lane_edge_ports) {
                if {[string match $pattern [$bterm getName]]} {
                    set side lane
                }
            }
            foreach inst $insts {
                dict set port_zone $inst $side
            }
        }
        if {[llength $iterms] > 24} continue
        foreach inst $insts {
            foreach other $insts {
                if {$other ne $inst} {
                    dict lappend neighbours $inst $other
                }
            }
        }
    }

    # Cells on a port's net stand at its side
    dict for {inst zone} $port_zone {
        if {![dict exists $label $inst]} {
            dict set label $inst $zone
        }
    }

    # Spread labels back from the loads, wave by wave
    # Ties go to the zone named first in the settings.
    set zone_order [dict keys $settings(zones)]
    set wave [dict keys $label]
    while {[llength $wave]} {
        set candidates [dict create]
        foreach inst $wave {
            if {![dict exists $drivers $inst]} continue
            foreach driver [dict get $drivers $inst] {
                if {![dict exists $label $driver]} {
                    dict set candidates $driver 1
                }
            }
        }
        set new {}
        dict for {inst unused} $candidates {
            set votes [dict create]
            foreach load [dict get $loads $inst] {
                if {[dict exists $label $load] && [dict get $label $load] ne ""} {
                    dict incr votes [dict get $label $load]
                }
            }
            set best ""
            set most 0
            foreach zone $zone_order {
                if {[dict exists $votes $zone] && [dict get $votes $zone] > $most} {
                    set best $zone
                    set most [dict get $votes $zone]
                }
            }
            if {$best ne ""} {
                lappend new $inst $best
            }
        }
        foreach {inst zone} $new {
            dict set label $inst $zone
        }
        set wave [dict keys [dict create {*}$new]]
    }

    # Spread labels to the rest through neighbours, wave by wave
    set wave [dict keys $label]
    while {[llength $wave]} {
        set candidates [dict create]
        foreach inst $wave {
            if {![dict exists $neighbours $inst]} continue
            foreach other [dict get $neighbours $inst] {
                if {![dict exists $label $other]} {
                    dict set candidates $other 1
                }
            }
        }
        set new {}
        dict for {inst unused} $candidates {
            set votes [dict create]
            foreach other [dict get $neighbours $inst] {
                if {[dict exists $label $other]} {
                    dict incr votes [dict get $label $other]
                }
            }
            set best ""
            set most 0
            dict for {zone count} $votes {
                if {$count > $most} {
                    set best $zone
                    set most $count
                }
            }
            lappend new $inst $best
        }
        foreach {inst zone} $new {
            dict set label $inst $zone
        }
        set wave [dict keys [dict create {*}$new]]
    }
    return $label
}

# Put the test enable of every clock gate on scan enable
# Synthesis ties the test enable of the gates that it infers low; in shift the
# gates must pass the clock whatever their enable, so that every register shifts.
proc join_gate_test_enables {scan_enable} {
    set block [ord::get_db_block]
    set joined 0
    set total 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr total
        set test_enable [$inst findITerm SE]
        set tie [$test_enable getNet]
        if {$tie eq $scan_enable} continue
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined
        # A tie cell left with no load goes
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tie
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
            error "scan_swap: clock gate [$inst getName] has its test enable off scan enable"
        }
    }
    puts "scan_swap: $joined of $total clock gates put on scan enable"
}

# Clock port behind a clock net, through buffers, inverters and clock gates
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
