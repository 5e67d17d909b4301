# -----------------------------------------------------------------------------
# tkmu.func.sdc : top level, functional mode at 693 ps
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 693 [get_ports clk]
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

# Scan shift is off in this mode. Every scan mux selects its functional input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================

set input_ports  [get_ports {clk rst_n scan_en scan_in* sec* mu_*}]
set output_ports [get_ports {out_* sts_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $input_ports
set_load 5 $output_ports

set outside [at_mean_arrival clk]

# =============================================================================
# Sector lanes (south edge)
# =============================================================================

set sector_ports [get_ports {sec*_valid sec*_last sec*_data*}]
set_input_delay {*}$outside -max 280 $sector_ports
set_input_delay {*}$outside -min 0   $sector_ports

# =============================================================================
# Muon lane, reset and scan inputs
# =============================================================================

set lane_ports [get_ports {mu_valid mu_last mu_data* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 310 $lane_ports
set_input_delay {*}$outside -min 0   $lane_ports

# =============================================================================
# Outputs (north edge and scan)
# =============================================================================

set_output_delay {*}$outside -max 350 $output_ports
set_output_delay {*}$outside -min 0   $output_ports

# =============================================================================
# Scan data
# =============================================================================

# scan_en is held at 0 in this mode, so every scan mux selects its functional
# input and the scan data pins change no register. The chains run between the
# tiles and the west edge, up to the length of the strip, and the tile's
# timing model keeps the setup check of its scan inputs. These paths are cut
# here and timed in the shift mode. The proof that they change no register
# here is the sign-off's equiv and rtl checks, which find the final netlist
# equal to the RTL, which has no scan path, with scan_en at 0.
set_false_path -to [get_pins */SI]
set_false_path -to [get_pins u_tile_*/scan_in*]

# =============================================================================
# Lockup latches
# =============================================================================

# The latches are added with the clock tree, so the stages before it and the
# early sign-off find none, and the cut is made only where they exist.
set lockup_data [get_pins -quiet lockup_*/D]
if {[llength $lockup_data]} {
    # A lockup latch takes a scan flop's output or a tile's scan_out and
    # drives scan inputs alone, through buffers and hold cells, so no path
    # through it changes a register while scan_en is 0. Its data pin is cut
    # here and the latch is timed in the shift mode. Without the cut the
    # latch borrows, and the setup slack of the mode reads 0. The proof is
    # the lockup check (make lockup-check), which traces the input and the
    # output of every latch on the routed netlist.
    set_false_path -to $lockup_data
}
