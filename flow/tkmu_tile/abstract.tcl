# -----------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner [flow::setting FLOW_CORNER]
flow::read_corner $corner
flow::load_stage place

# The model is written without the outside driver, which would otherwise
# count into every arc, and the top gives the tile its own drivers.
set file [open $func_sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set model_sdc [flow::build_path abstract_$corner.sdc]
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_sdc $model_sdc

flow::set_wires $signal_layers $clock_layers
flow::tool_hook
estimate_parasitics -placement

write_timing_model -library_name ${block}_$corner [flow::build_path ${block}_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [flow::build_path $block.lef]
}
