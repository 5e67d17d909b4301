# -----------------------------------------------------------------------------
# setup.tcl : top level settings of every stage
# -----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach part {design floorplan grid scan reports spares} {
    source [file join $flow_lib $part.tcl]
}

set block     tkmu
set func_sdc  constraints/tkmu.func.sdc
set shift_sdc constraints/tkmu.shift.sdc


# =============================================================================
# Floorplan
# =============================================================================

# South band, tile row and north band are whole rows: 160 + 360 + 72 = 592
# rows of 0.27 um. The tile row takes the tile's own height.
set south_rows   160
set north_rows   72

# The strip is 4:1 at that height, 639.36 um. The sixteen tiles are spread
# evenly over it, so each channel and each end of the row gets about
# 10.5 um, within the 12 um that a channel may take.
set strip_aspect 4.0
set end_width    10.0

# Tile pins lie on M3 and M5 tracks (0.036 and 0.048 um), so every tile
# origin is kept on their common 0.144 um step.
set track_step   0.144

# Rows stop 2 um beside a macro and four rows above and below it
set halo_x       2.0
set halo_y       1.08
set tap_distance 25

# =============================================================================
# Power grid
# =============================================================================

set grid_pins    M7

# Via arrays between M6 and M7 at the default pitch break the V6 spacing
# rule (45 nm). Every M6 to M7 connection gets one bar cut across the strap
# and a 78 nm cut pitch along it.
set v6_cut_pitch {0.322 0.078}

# =============================================================================
# Routing
# =============================================================================

# M1 holds only the cells' own pins and rails, so signal routing starts at M2.
# Clock nets that reach no register (trunk, taps, the upper levels of the
# trees) are held to M6 and M7, the least resistive layers below the grid.
set signal_layers M2-M7
set clock_layers  M6-M7

# Delay cells that only hold repair on the routed layout may use
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# =============================================================================
# Scan
# =============================================================================

set flop_pattern  {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_twin     {SDFH\1}
set scan_pattern  {^SDFHx[0-9]+_ASAP7_75t_[A-Z]+$}
set tile_chains   2
set top_chains    8
set tail_length   4

# =============================================================================
# Placement and reports
# =============================================================================

set density    0.60

# Units kept in each band, by instance name. The reset pipeline and the
# glue of the top module are free to sit at the west end.
set south_units {g_sector*.u_lane.* g_sector*.u_sram.* u_collect.* u_replay.* u_broadcast.*}
set north_units {u_muon_lane.* u_config.* u_fifo.* u_loader.* g_load*.u_stage.* g_chain*.u_stage.*
                 u_merge.* u_result_bus.* u_output.* u_status.*}
set vt_pattern {_ASAP7_75t_(SL|L|R)$}

# =============================================================================
# Spare cells
# =============================================================================

# Every register must lie within 20 um of a spare group. Groups are
# placed at 18 um, which leaves 2 um for legalization and repair.
set spare_plan  [file join $flow_lib spares.tsv]
set spare_reach 18.0

# =============================================================================
# Macro views and queries
# =============================================================================

# The sector SRAM's kit views and the tile's abstract and timing model
proc read_macro_views {} {
    foreach lef [flow::setting TKMU_MACRO_LEFS] {
        read_lef $lef
    }
}

proc read_macro_timing {} {
    foreach library [flow::setting TKMU_MACRO_LIBS] {
        read_liberty $library
    }
}

# {ss ff} pairs of macro Liberty files. The SRAM has a typical view only.
proc macro_corner_libs {} {
    set sram [flow::setting TKMU_SRAM_LIB]
    return [list [list $sram $sram] \
        [list [flow::setting TKMU_TILE_LIB_SS] [flow::setting TKMU_TILE_LIB_FF]]]
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Index taken from the first number in the instance name (u_tile_7, u_sector[3])
proc name_index {inst} {
    regexp {\d+} [$inst getName] index
    return $index
}

proc by_index {a b} {
    expr {[name_index $a] - [name_index $b]}
}
