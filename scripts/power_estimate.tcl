# Quick power estimate of a tile layout with the activity of an earlier sign-off
# Usage (OpenROAD, not the router):
#   DEF=.../9_finish.def KIT=build/kit SPEF=.../link_tile_typical.spef \
#   SODIR=<sign-off folder of an earlier tile run> \
#   openroad -no_splash -no_init -exit -threads 4 scripts/power_estimate.tcl
# It reads the libraries, LEF files, port loads and pin activity that the
# earlier run's power check used, and the layout's DEF and SPEF, and reports
# the power of the cells without the RAMs' fixed figures. Pins that the earlier
# netlist lacks are left to propagation, so a change of clock gating is not
# judged by it; it serves to rank layouts of one netlist. The RAM abstract of
# the earlier run is taken from KIT.
foreach name {DEF KIT SODIR} {
    if {![info exists ::env($name)]} { error "power_estimate: $name is not set" }
}
set sodir $::env(SODIR)
set f [open $sodir/power/power.tcl]; set text [read $f]; close $f
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} { error "power_estimate: no libraries in $sodir/power/power.tcl" }
foreach lib $libs { read_liberty [string trim $lib \"] }
set f [open $sodir/layout/export.tcl]; set text [read $f]; close $f
if {![regexp {set ::so::lefs \[list ([^\]]*)\]} $text -> lefs]} { error "power_estimate: no LEF list in $sodir/layout/export.tcl" }
foreach lef $lefs {
    set lef [string trim $lef \"]
    if {[string match */kit/* $lef]} { set lef $::env(KIT)/[file tail $lef] }
    read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
} else {
    error "power_estimate: SPEF is not set"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sodir/power/ports.sdc
namespace eval ::so {}
source $sodir/activity/activity.tcl
report_power
