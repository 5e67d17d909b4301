# -----------------------------------------------------------------------------
# timing.tcl : tile final timing of one mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set mode [flow::setting FLOW_MODE]
set spef [flow::build_path final.spef]

flow::read_corners $corners
flow::load_stage final
foreach corner $corners {
    read_spef -corner $corner $spef
}
flow::read_built_sdc [set ${mode}_sdc]
foreach corner $corners {
    read_spef -corner $corner $spef
}

flow::report_stage final_$mode $vt_pattern
flow::report_corners final_$mode clk $corners
