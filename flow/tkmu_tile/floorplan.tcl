# -----------------------------------------------------------------------------
# floorplan.tcl : tile die, rows, taps, power grid and pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_views
flow::read_corner ss
read_verilog [flow::build_path synth.v]
link_design $block
read_sdc $func_sdc
flow::bar_cells
flow::tool_hook

# =============================================================================
# Die
# =============================================================================

set site [flow::setting KIT_SITE]
set tap_cell [flow::setting KIT_TAP_CELL]

set netlist_area [flow::instance_area]
set scan_area [expr {$netlist_area + [flow::scan_growth $flop_pattern $scan_twin]}]
set placed_area [expr {$scan_area * (1 + $placement_growth)}]
set sites [flow::core_sites $placed_area $utilization $rows $site $tap_cell $tap_distance]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space 0
source [flow::setting KIT_TRACKS]

lassign [flow::site_size $site] site_width row_height
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: netlist %.1f um2, with scan flops %.1f um2, die %.3f x %.3f um" \
    $netlist_area $scan_area $width $height]

# =============================================================================
# Taps and power grid
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
flow::core_grid $rail_layer $rail_width $straps $grid_pins

# =============================================================================
# Pins
# =============================================================================

place_pin -pin_name clk -layer $clock_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary

set open [flow::free_ports [concat clk $south_pins $north_pins]]
if {[llength $open]} {
    error "floorplan: no edge for ports $open"
}
flow::edge_pins bottom $south_pins
flow::edge_pins top $north_pins
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 1 \
    -min_distance 2 -min_distance_in_tracks

flow::save_stage floorplan
