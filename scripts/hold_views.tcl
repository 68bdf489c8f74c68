# Hold paths across the tile edge, flat

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]

proc cannot_run {message} {
    puts "hold_views: FAIL flat $::corner: cannot run: $message"
    exit 1
}

# Read both netlists and each level's wires at one corner
# No LEF is read, so the tiles keep their hierarchy for read_spef -path.
if {[catch {
    foreach name {PLATFORM_DIR KIT_BUILD TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC_FILE HOLD_OUT TILE_INSTANCES} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC_FILE} {
        if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
            error "no file $::env($name)"
        }
    }
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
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
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design link_subsystem
    read_spef $::env(TOP_SPEF)
    foreach instance $::env(TILE_INSTANCES) {
        read_spef -path $instance $::env(TILE_SPEF)
    }
    # Set before the constraints, whose port budgets follow the built tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} message]} {
    cannot_run $message
}
set out $::env(HOLD_OUT)
file mkdir $out
puts "hold_views: flat $corner: linked [sta::network_leaf_instance_count] leaf cells"

# Tile pins by direction, clocks and resets left out
set outputs {}
set inputs {}
foreach instance $::env(TILE_INSTANCES) {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|ring_clk|lane[0-9]_rx_clk|core_rst_n|ring_rst_n|rx_rst_n)$} $name]} continue
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
}
puts "hold_views: [llength $outputs] tile outputs, [llength $inputs] tile inputs"

# Worst hold path to each endpoint through the tile outputs, and through the inputs
foreach {name pins} [list out $outputs in $inputs] {
    with_output_to_variable text {
        report_checks -path_delay min -through $pins -endpoint_path_count 1 -group_path_count 100000 -format json
    }
    set handle [open $out/flat_$name.json w]
    puts $handle $text
    close $handle
    puts "hold_views: flat $corner: paths through the tile ${name}puts in $out/flat_$name.json"
}
puts "hold_views: PASS flat $corner"
