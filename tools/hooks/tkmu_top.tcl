# -----------------------------------------------------------------------------
# tkmu_top.tcl : laypnr settings of the top level's stages
# -----------------------------------------------------------------------------

# While logic paths of the RTL still miss by a tenth of the period, laypnr
# judges the clock out of reach and stops repair after its first steps,
# which leaves the broadcast and the band buses on weak buffers. Every
# endpoint within reach is closed instead.
set_opt_config -close_reachable 1

# =============================================================================
# Routed repair
# =============================================================================

# laypnr extracts the routed top, repairs setup and hold of both modes at
# the scenes that the session holds, and routes the changed nets again,
# keeping a round only if it gains. The routed stage calls it at FF, with
# the SS scenes joined after the constraints. The margins cover the
# difference between its extraction and the sign-off's, which read up to
# 7 ps apart on the first layouts.
proc tool_step_routed_repair {} {
    repair_routed_timing -setup_margin 10 -hold_margin 5 -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)]
}

# The same at SS alone, after the session at FF. Slew and capacitance are
# left to that session, which had the SS scenes in view: at SS alone
# laypnr counted twice the pins over its own targets and added 901
# buffers for them (input-hold-1).
proc tool_step_routed_repair_ss {} {
    repair_routed_timing -setup_margin 10 -hold_margin 5 -hold_args {-hold_missed_only} -skip_design \
        -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)]
}
