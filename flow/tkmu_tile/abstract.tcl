# -----------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner [flow::setting FLOW_CORNER]
flow::read_corner $corner
flow::load_stage final
set spef [flow::build_path final.spef]
read_spef $spef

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
flow::read_built_sdc $model_sdc
read_spef $spef
flow::tool_hook

# The writer's first comment line names the program, and is dropped so
# that the committed views stay the same whichever program wrote them.
proc drop_writer_line {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub {\A(/\*|#) generated-by:[^\n]*\n} $text {} text
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

set library [flow::build_path ${block}_$corner.lib]
write_timing_model -library_name ${block}_$corner $library
drop_writer_line $library
if {$corner eq "ss"} {
    set lef [flow::build_path $block.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    drop_writer_line $lef
}
