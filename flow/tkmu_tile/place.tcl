# -----------------------------------------------------------------------------
# place.tcl : tile placement, scan chains and placed timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corner ss
flow::load_stage scan
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# =============================================================================
# Global placement and scan chains
# =============================================================================

global_placement -timing_driven -density $density

# Spare groups join the chains, so they go in ahead of the stitch. Their
# sites are taken from legal register places.
detailed_placement
set registers [flow::flops $scan_pattern]
set pipeline_registers {}
foreach inst $registers {
    if {[llength [[[$inst findITerm CLK] getNet] getITerms]] > $spare_clock_fanout} {
        lappend pipeline_registers $inst
    }
}
flow::insert_spares $spare_plan $registers $pipeline_registers $spare_reach {apply {{x y} {return slot}}} \
    [flow::port_net scan_en]

set lengths [flow::stitch_scan_chains $scan_pattern SI QN scan_in scan_out]
puts "place: scan chains of [join $lengths {, }] flops"
foreach length $lengths {
    if {$length >= 1500} {
        error "place: a scan chain of $length flops"
    }
}

# =============================================================================
# Port buffers and repair
# =============================================================================

# Every port that switches gets its own buffer at the edge, which the
# tile's port budgets and the top's drivers assume. The chains are
# stitched first, since a scan output is a constant until then and would
# get none.
buffer_ports
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, so repair would leave it as
# one net to every scan flop. It is buffered here with the constant lifted.
unset_case_analysis [get_ports scan_en]
flow::hold_spare_flops 1
repair_design
flow::hold_spare_flops 0
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Detailed placement and reports
# =============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::report_stage place $vt_pattern

flow::save_stage place
