# -----------------------------------------------------------------------------
# tkmu_tile.func.sdc : tile constraints, functional mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 693 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan shift is off in this mode, so the flops load their D pins.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Ports
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Each leg between a top register and a tile register gets one cycle of
# 672 ps (693 ps less 21 ps of uncertainty), counted from the mean clock
# arrival at the tile's registers. The delay below is the top's share.
#
#   ports    top side of the leg                    delay   tile keeps
#   grp_*    R2, 330 um of wire, 16-way fan-out     500 ps  172 ps
#   adv      adv register beside the tile           150 ps  522 ps
#   rst_n    reset pipeline register                300 ps  372 ps
#   ld_*     north band register, load bus          400 ps  272 ps
#   res_*    north band register, insertion stage   400 ps  272 ps
#   scan_*   scan ports, idle in this mode          208 ps  464 ps
#
# R3 sits at the south edge, so pin to R3 needs only a buffer and the
# flop setup. The adv pin fans out to the enables of every clock gate,
# which see an earlier clock than the flops once the tree is built.

# Broadcast group into R3
set_input_delay {*}$outside -max 500 [get_ports {grp_data[*] grp_pass grp_last}]
set_input_delay {*}$outside -min 0   [get_ports {grp_data[*] grp_pass grp_last}]

# Advance enable
set_input_delay {*}$outside -max 150 [get_ports adv]
set_input_delay {*}$outside -min 0   [get_ports adv]

# Reset
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Load bus
set_input_delay {*}$outside -max 400 [get_ports {ld_data[*] ld_we[*] ld_cfg ld_swap ld_clr}]
set_input_delay {*}$outside -min 0   [get_ports {ld_data[*] ld_we[*] ld_cfg ld_swap ld_clr}]

# Results
set_output_delay {*}$outside -max 400 [get_ports {res_word[*] res_done}]
set_output_delay {*}$outside -min 0   [get_ports {res_word[*] res_done}]

# Scan
set_input_delay  {*}$outside -max 208 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 208 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
