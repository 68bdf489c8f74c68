# Router tuning for the layout stages
# The subsystem's stages source this file after each read of the constraints, the
# tile's route stage before its repair on extracted wires.

# Price area against the period, so that repair spends cells on the worst paths
set_opt_config -area_per_period 20

# Repair hold only where the margin is missed
# Unasked, repair_timing -hold also pads ends that meet the margin narrowly: at
# the top's global route 47 ends missed 15 ps and 2,727 hold buffers went in.
proc repair_hold_timing {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup and hold on extracted wires of a detailed route
proc repair_extracted_timing {setup_margin hold_margin extraction_rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extraction_rules] \
        -hold_args [list -hold_missed_only] \
        -route_args [list -output_drc $drc_report]
}

# Leave out the repairs against crosstalk
# Unasked, repair buffers nets into and over hardened blocks against noise from
# their neighbours. No limit asks for it, and sign-off times without crosstalk.
proc drop_noise_repair {} {
    set_signoff_parts -noise_cures 0
}
