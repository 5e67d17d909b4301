# -----------------------------------------------------------------------------
# clock.tcl : tile clock tree and repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corners $corners
flow::load_stage place
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# =============================================================================
# Tree settings
# =============================================================================

# Clock wires are estimated on M5 (19 ohm/um) rather than the kit's mean
# of 51 ohm/um, which overstates the insertion delay of a BUFx12 tree.
set_wire_rc -clock -layer M5

# The top balances its registers to this tree, so its insertion delay is
# kept short with LVT buffers (about 60 ps less than RVT at SS) and a
# slew aim of 70 ps at SS, which is under 60 ps at TT.
set clock_buffers     {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
set clock_max_slew 70

# The registers that face the ports must sit within 30 ps of the mean
# arrival. A skew limit of 45 ps lets the builder leave out one level of
# balancing buffers (about 10 ps of insertion), and the tree it builds
# still has under 10 ps of skew.
set clock_max_skew 45

# =============================================================================
# Tree
# =============================================================================

clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# The port budgets now count from the built tree.
flow::read_built_sdc $func_sdc
estimate_parasitics -placement

# =============================================================================
# Repair at SS and FF
# =============================================================================

# scan_en is left free so that the shift paths from QN to SI get their
# hold cells too. Each mode holds it by case analysis at sign-off.
unset_case_analysis [get_ports scan_en]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
flow::report_stage cts $vt_pattern
flow::report_corners cts clk $corners

flow::save_stage cts
