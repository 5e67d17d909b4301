# -----------------------------------------------------------------------------
# tkmu.shift.sdc : top level, scan shift at 100 MHz
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The sector SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Mode
# =============================================================================

# scan_en is left free in this mode rather than held at 1. It is then a timed
# input within the shift budget below, so its path to every SE pin, clock
# gate test enable and tile scan_en pin is checked against the shift clock.
# The functional paths are timed at the shift period too, which they meet
# with room.

# =============================================================================
# Port environment
# =============================================================================

set input_ports  [get_ports {clk rst_n scan_en scan_in* sec* mu_*}]
set output_ports [get_ports {out_* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $input_ports
set_load 5 $output_ports

set outside [at_mean_arrival clk]

# =============================================================================
# Every input and output at 30% of the shift period
# =============================================================================

set data_inputs [get_ports {rst_n scan_en scan_in* sec* mu_*}]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 3000 $output_ports
set_output_delay {*}$outside -min 0    $output_ports
