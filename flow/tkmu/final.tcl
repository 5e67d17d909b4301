# -----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]
source [file join [file dirname [info script]] latency.tcl]

flow::read_both_corners [macro_corner_libs]
flow::load_stage route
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
extract_parasitics -ext_model_file [flow::setting KIT_RCX_RULES]
write_spef [flow::build_path final.spef]
read_spef [flow::build_path final.spef]

set ::clock_tree_built 1
foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    flow::report_stage final_$mode $vt_pattern
    if {$mode eq "func"} {
        report_clock_tree_latencies final
    }
    foreach scene {ss ff} {
        puts [format "final %s %s setup %.1f ps, hold %.1f ps" $mode $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
