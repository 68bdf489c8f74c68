# Synthesis of one level
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR FILE_LIST SDC [BLACKBOX ...]

lassign $argv top out_dir file_list sdc_file
set blackboxes [lrange $argv 4 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Libraries: slow corner, three Vt flavors, RAMs last
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $::env(KIT_BUILD)/fakeram_256x128.lib $::env(KIT_BUILD)/fakeregfile_32x46.lib
foreach extra [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
    if {$extra ne ""} { lappend libraries $extra }
}
read_liberty $libraries

# Cells kept out of mapping
# DFFHQx4 has no scan twin; scan flops come only from the scan swap. Clock
# gates come from the RTL wrappers and from clock gating below, which names
# its own cell; no other ICG is mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Sources
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
set options [list -top $top -ignore_assertions]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# Registers stay as written, so that sign-off and equivalence match them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Elastic-buffer watermarks stay as nets for the ECO
if {$top eq "link_tile"} {
    set_keep_hierarchy -ports eb_watermark_source
}

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gating of enable registers
# Only sets of eight or more registers whose enable is on in at most a fifth
# of the workload's cycles are gated (record Release 1.1 power). Gating every
# set of eight gave 323 gates whose gated branches and clock cells cost as
# much as the registers saved (41.18 against 41.27 mW).
set gated_registers {
    link_tile {
        u_rx_tlp_output.entry_data* u_replay_buffer.buffer_data* u_credit_counters.fc_data*
        u_tile_registers.eb_add_watermark* u_tile_registers.eb_drop_watermark*
        u_dllp_transmitter.taken_fields* u_tx_sequencer.entry_seq* u_replay_buffer.head_line*
        u_replay_buffer.head_seq* u_replay_buffer.keep_seq* u_rx_lcrc.tlp_seq* u_rx_lcrc.tlp_distance*
    }
    link_subsystem {}
}
set gate_bits 8
if {[info exists ::env(CLOCK_GATE_MIN_BITS)]} {
    set gate_bits $::env(CLOCK_GATE_MIN_BITS)
}
set patterns [dict get $gated_registers $top]
if {$gate_bits > 0 && [llength $patterns]} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits {*}$patterns
}

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_design_area > $out_dir/area.rpt
