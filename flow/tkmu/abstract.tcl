# -----------------------------------------------------------------------------
# abstract.tcl : top LEF and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib abstract.tcl]

set corner [flow::setting FLOW_CORNER]
flow::read_corner $corner
read_liberty [flow::setting TKMU_SRAM_LIB]
read_liberty [flow::setting TKMU_TILE_LIB_[string toupper $corner]]
flow::load_stage final

# The sign-off's extraction of this layout at the corner. The flow's own
# reads the trunk about 10% faster, which made the model's input hold up
# to 40 ps better than the sign-off's.
set spef [flow::setting TOP_VIEWS_SPEF]
read_spef $spef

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
read_spef $spef
flow::tool_hook

set library [flow::build_path ${block}_$corner.lib]
write_timing_model -library_name ${block}_$corner $library
flow::drop_writer_line $library
if {$corner eq "ss"} {
    flow::write_block_lef [flow::build_path $block.lef]
}
