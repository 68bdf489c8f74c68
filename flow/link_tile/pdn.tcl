# Tile taps and power grid

source $::env(FLOW_DIR)/common.tcl
open_stage 2_pins

# Place taps and end caps
tapcell -distance $settings(tap_distance) \
    -tapcell_master $settings(tap_master) -endcap_master $settings(tap_master) \
    -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# Join supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
    -pitch $settings(m5_pitch) -offset $settings(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $settings(m6_width) -spacing $settings(m6_spacing) \
    -pitch $settings(m6_pitch) -offset $settings(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the elastic-buffer RAMs from the M5 straps over their M4 pins
define_pdn_grid -name eb_rams -macro -cells $settings(eb_ram_master) -voltage_domains CORE \
    -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_connect -grid eb_rams -layers {M4 M5}

# Join the turned replay RAMs from M6, since their M4 pins now run north to south
define_pdn_grid -name replay_rams -macro -cells $settings(replay_ram_master) -voltage_domains CORE \
    -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_connect -grid replay_rams -layers {M4 M6}

pdngen

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
report_stage 3_pdn
