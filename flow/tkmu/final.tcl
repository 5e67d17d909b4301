# -----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]
source [file join [file dirname [info script]] latency.tcl]

flow::read_both_corners [macro_corner_libs]
flow::load_stage eco
flow::set_wires $signal_layers $clock_layers
flow::tool_hook

# =============================================================================
# Fill
# =============================================================================

filler_placement [flow::setting KIT_FILL_CELLS]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
flow::save_stage final
write_verilog [flow::build_path final.v]

# =============================================================================
# Parasitics and timing of both modes
# =============================================================================

# The kit has one set of extraction rules, so one SPEF serves SS and FF.
extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
write_spef [flow::build_path final.spef]
read_spef [flow::build_path final.spef]

# The constraints choose their reference pins from the timing at hand, so
# the parasitics are read before them and again for the new scenes.
flow::read_modes [list [list func $func_sdc] [list shift $shift_sdc]] [macro_corner_libs]
read_spef [flow::build_path final.spef]
report_clock_tree_latencies final
foreach mode {func shift} {
    set_mode $mode
    flow::report_stage final_$mode $vt_pattern
}
set out [open [flow::build_path reports/final.slacks] w]
dict for {name value} [flow::scene_slacks {ss ff shift_ss shift_ff}] {
    puts $out [format "%-18s %s" $name $value]
    puts [format "final %-18s %s" $name $value]
}
close $out
