# -----------------------------------------------------------------------------
# tkmu_top.tcl : laypnr settings of the top level's stages
# -----------------------------------------------------------------------------

# While logic paths of the RTL still miss by a tenth of the period, laypnr
# judges the clock out of reach and stops repair after its first steps,
# which leaves the broadcast and the band buses on weak buffers. Every
# endpoint within reach is closed instead.
set_opt_config -close_reachable 1
