# -----------------------------------------------------------------------------
# clock.tcl : tile clock settings
# -----------------------------------------------------------------------------

# The tile is placed with an ideal clock. These settings are the ones the
# tree builder will take once the tree is built after placement.

set clock_port        clk
set clock_period      693
set clock_root_pin    south

# Clock wires are estimated on M5 (19 ohm/um) rather than the kit's mean
# of 51 ohm/um, which overstates the insertion delay of a BUFx12 tree.
set clock_wire_layer  M5
set clock_buffers     {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# A third of the 120 ps of skew allowed across the hierarchy
set clock_max_skew    40
