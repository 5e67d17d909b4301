# -----------------------------------------------------------------------------
# final.tcl : tile final database, parasitics and functional timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corners $corners
flow::load_stage eco
flow::set_wires $signal_layers $clock_layers
flow::tool_hook

# =============================================================================
# Final database and netlist
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_db [flow::build_path final.odb]
write_def [flow::build_path final.def]
write_verilog -remove_cells $physical_cells [flow::build_path final.v]

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by its own read_spef.
set spef [flow::build_path final.spef]
extract_parasitics -ext_model_file [flow::setting KIT_RCX]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# =============================================================================
# Functional timing at SS and FF
# =============================================================================

# The SPEF is read again behind the SDC, whose set_load would otherwise be
# timed on the earlier loads.
flow::read_built_sdc $func_sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}
flow::report_stage final_func $vt_pattern
flow::report_corners final_func clk $corners
flow::report_clock_tree final clk
