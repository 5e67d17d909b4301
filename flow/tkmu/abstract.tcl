# -----------------------------------------------------------------------------
# abstract.tcl : top LEF and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner [flow::setting FLOW_CORNER]
flow::read_corner $corner
read_liberty [flow::setting TKMU_SRAM_LIB]
read_liberty [flow::setting TKMU_TILE_LIB_[string toupper $corner]]
flow::load_stage final

# The model is written from the functional constraints without the outside
# driver, which would otherwise count into every arc.
set file [open $func_sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set model_sdc [flow::build_path abstract_$corner.sdc]
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
flow::read_built_sdc $model_sdc
read_spef [flow::build_path final.spef]
flow::tool_hook

write_timing_model -library_name ${block}_$corner [flow::build_path ${block}_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [flow::build_path $block.lef]
}
