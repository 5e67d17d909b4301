# -----------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib abstract.tcl]

set corner [flow::setting FLOW_CORNER]
flow::read_corner $corner
flow::load_stage final
set spef [flow::build_path final.spef]
read_spef $spef

# The model is written without the outside driver, which would otherwise
# count into every arc, and the top gives the tile its own drivers. The
# case analysis on scan_en is dropped too, so that the model carries its
# setup and hold arcs, against which the top times the enable in shift.
set file [open $func_sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
regsub -all -line {^\s*set_case_analysis\M.*\mscan_en\M.*$} $text {} text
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
