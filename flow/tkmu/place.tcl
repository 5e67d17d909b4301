# -----------------------------------------------------------------------------
# place.tcl : top placement, scan chains and placed timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

flow::read_corner ss
read_macro_timing
flow::load_stage scan
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# =============================================================================
# Band guides
# =============================================================================

# Every cell is first placed in the band of its unit, split at the middle of
# the tile row, so that the placer pulls no south unit north along the few
# nets that cross the row.
set tile_box [[lindex [instances_of tkmu_tile] 0] getBBox]
set split_y [microns [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]]
set bands [assign_bands $south_units $north_units $split_y 64]
set south_count [llength [lsearch -all -exact $bands south]]
set north_count [llength [lsearch -all -exact $bands north]]
puts "place: $south_count cells guided to the south band, $north_count to the north band"
set regions [guide_bands $bands $split_y]

# =============================================================================
# Global placement
# =============================================================================

# Regions close their rows to every other cell, and the buffers that timing
# and repair add belong to none. The guided placement is therefore made
# without timing, and the timing-driven pass starts from it once the
# regions are gone.
global_placement -density $density
foreach region $regions {
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $density

# Spare groups join the chains, so they go in ahead of the stitch. Their
# sites are taken from legal register places, since the global placement
# leaves registers over the tiles. A group's band follows from its place:
# west of the first tile, or south or north of the tile row.
detailed_placement
set tile_x0 [microns [$tile_box xMin]]
set tile_y0 [microns [$tile_box yMin]]
proc spare_band {tile_x0 tile_y0 x y} {
    if {$x < $tile_x0} {
        return west
    }
    return [expr {$y < $tile_y0 ? "south" : "north"}]
}
# The spare flops take the clock of the nearest register without a clock
# gate. On a gated leaf they made the far leaves of the large gates later
# still, and a change can move a flop's clock to a gated leaf in metal.
set registers [flow::flops {^SDFH}]
set clock_net [flow::port_net clk]
set free_registers {}
foreach inst $registers {
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend free_registers $inst
    }
}
flow::insert_spares $spare_plan $registers $free_registers $spare_reach [list spare_band $tile_x0 $tile_y0] \
    [flow::port_net scan_en]

# Scan chains by place, ahead of repair so that their long hops get buffers
set lengths [stitch_top_chains $tile_chains $top_chains $tail_length $split_y]
puts "place: top scan chains of [join $lengths {, }] flops"
foreach length $lengths {
    if {$length >= 1500} {
        error "place: a scan chain of $length top flops"
    }
}

# =============================================================================
# Repair
# =============================================================================

# Every switching port meets its own buffer, which the sign-off asks for.
# The chains are stitched by now, so scan_in and scan_out get one too. The
# functional constraints hold scan_en at 0, and an input under case
# analysis gets no port buffer. Without one, a tile's scan_en pin hung on
# the port net, where hold repair adds no cell, and missed hold in shift
# by 32 ps. The constant is lifted first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

estimate_parasitics -placement

# Repair would leave scan_en as one net to every scan flop, so it is
# buffered here with the constant still lifted.
flow::hold_spare_flops 1
repair_design
set_case_analysis 0 [get_ports scan_en]

# The band buses and the broadcast run up to 450 um between registers. The
# slew buffers that repair_design leaves on them are too weak for 693 ps.
repair_timing -setup
flow::hold_spare_flops 0

# =============================================================================
# Detailed placement and reports
# =============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::report_stage place $vt_pattern

flow::save_stage place
