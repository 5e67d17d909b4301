# -----------------------------------------------------------------------------
# route.tcl : tile global and detailed routing, fill
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corners $corners
flow::load_stage cts
flow::read_built_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
set_wire_rc -clock -layer M5
flow::bar_cells
flow::tool_hook

set reports [flow::build_path reports]

# =============================================================================
# Global route and repair
# =============================================================================

# global_route stops with an error on overflow, so a stage that ends here
# has none.
global_route -verbose -congestion_report_file [file join $reports route.congestion.rpt]
estimate_parasitics -global_routing

unset_case_analysis [get_ports scan_en]
flow::hold_spare_flops 1
repair_design
repair_timing -setup -setup_margin $setup_margin
flow::hold_spare_flops 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file [file join $reports route.congestion.rpt]
estimate_parasitics -global_routing
flow::report_stage groute $vt_pattern
flow::report_corners groute clk $corners

# =============================================================================
# Fill and detailed route
# =============================================================================

filler_placement $filler_cells
check_placement -verbose
flow::connect_supplies

set drc_report [file join $reports route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set antennas [check_antennas -report_file [file join $reports route.antenna.rpt]]
puts "route: $markers router violations, $antennas antenna violations"

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
flow::report_stage route $vt_pattern
flow::report_corners route clk $corners
set out [open [file join $reports route.figures] a]
puts $out [format "%-18s %d" router_violations $markers]
puts $out [format "%-18s %d" antenna_violations $antennas]
close $out

flow::save_stage route
