# -----------------------------------------------------------------------------
# extraction_spef.tcl : extract a saved stage with the flow's rules
# -----------------------------------------------------------------------------

set level [expr {[info exists ::env(EXTRACT_LEVEL)] ? $::env(EXTRACT_LEVEL) : "tkmu"}]
source [file join [file dirname [info script]] .. flow $level setup.tcl]
source [file join $flow_lib trunk.tcl]

# The cut resistances of set_layer_rc -via reach the extraction only once
# the corners are defined. Without the Liberty read first every via
# extracts at 0 ohm.
set macro_libs {}
if {[info commands macro_corner_libs] ne ""} {
    set macro_libs [macro_corner_libs]
}
flow::read_both_corners $macro_libs
flow::load_stage [flow::setting EXTRACT_STAGE]
flow::set_wires $signal_layers $clock_layers

extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
write_spef [flow::setting EXTRACT_SPEF]
