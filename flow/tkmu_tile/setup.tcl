# -----------------------------------------------------------------------------
# setup.tcl : tile settings shared by every stage
# -----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach part {design floorplan grid scan reports spares} {
    source [file join $flow_lib $part.tcl]
}

set block     tkmu_tile
set func_sdc  constraints/tkmu_tile.func.sdc
set shift_sdc constraints/tkmu_tile.shift.sdc

# =============================================================================
# Floorplan
# =============================================================================

# 360 rows of 0.27 um make the 97.2 um of the tile row. The width follows
# from the scan netlist's area at the placed utilization, with room for
# the buffers that placement adds.
set rows             360
set utilization      0.68
set placement_growth 0.02
set tap_distance     25

# Pins by edge; clk sits alone at the centre of the south edge
set south_pins  {grp_* adv rst_n scan_en scan_in* scan_out*}
set north_pins  {ld_* res_*}
set pin_layers  {M3 M5}
set clock_layer M5

# =============================================================================
# Power grid
# =============================================================================

# Rails on M1 and M2, as in the top's bands. With M1 rails alone, the
# stacked vias up to the M5 straps have no M2 end-cap, and signal vias
# beside them break V1.S.3 of the kit's deck.
set rail_layer {M1 M2}
set rail_width 0.018
set grid_pins  M6

#               layer  width  spacing  pitch  offset
set straps {
                {M5    0.120  0.072    5.40   0.300}
                {M6    0.288  0.096    5.40   0.513}
}

# =============================================================================
# Routing
# =============================================================================

set signal_layers M2-M6
set clock_layers  M4-M6

# Rows are filled after global routing and before the detailed route, so
# that the router sees the decap cells' M1.
# Each flavour has its own implant, so each gets its own fillers.
set filler_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Cells without logic, left out of the hand-off netlist
set physical_cells {TAPCELL_* DECAP* FILLER*}

# =============================================================================
# Scan
# =============================================================================

set flop_pattern  {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_twin     {SDFH\1}
set scan_pattern  {^SDFHx[0-9]+_ASAP7_75t_[A-Z]+$}

# =============================================================================
# Placement and reports
# =============================================================================

set density    0.72
set vt_pattern {_ASAP7_75t_(SL|L|R)$}

# =============================================================================
# Spare cells
# =============================================================================

# Every register must lie within 15 um of a spare group. Groups are
# placed at 13 um, which leaves 2 um for legalization and repair.
set spare_plan  [file join $flow_lib spares.tsv]
set spare_reach 13.0

# The spare flops take the clock of the nearest register of the two
# pipeline gates, the only gates with more than spare_clock_fanout
# registers. On the leaf of the result gate the sign-off's equivalence
# check left the next state of two spare flops undecided (spares-1).
set spare_clock_fanout 200

# =============================================================================
# Repair after the tree
# =============================================================================

# Hold inside the tile reads 4 to 6 ps worse in flat timing of the top
# than here, and up to 4 ps worse after extraction than on global routes,
# so hold is repaired to 9 ps of slack.
set corners      {ss ff}
set setup_margin 5
set hold_margin  9
