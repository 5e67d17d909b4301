# -----------------------------------------------------------------------------
# tkmu_tile.shift.sdc : tile constraints, scan shift mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# scan_en is left free in this mode rather than held at 1. It is then a
# timed input like the others, so its path to every SE pin and clock gate
# test enable is checked against the shift clock. The functional paths are
# timed at the shift period too, which they meet with room.

# =============================================================================
# Ports
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Every port gets 30% of the shift period on the outside.
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
