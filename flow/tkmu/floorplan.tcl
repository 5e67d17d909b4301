# -----------------------------------------------------------------------------
# floorplan.tcl : strip, tile row, SRAMs, pins and power grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_views
read_macro_views
flow::read_corner ss
read_macro_timing
read_verilog [flow::build_path synth.v]
link_design $block
flow::bar_cells
flow::tool_hook

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# =============================================================================
# Strip geometry
# =============================================================================

set site [flow::setting KIT_SITE]
set tap_cell [flow::setting KIT_TAP_CELL]
lassign [flow::site_size $site] site_width row_height

set tiles         [lsort -command by_index [instances_of tkmu_tile]]
set tile_count    [llength $tiles]
set tile_master   [[lindex $tiles 0] getMaster]
set tile_width    [microns [$tile_master getWidth]]
set tile_height   [microns [$tile_master getHeight]]
set south_height  [expr {$south_rows * $row_height}]
set north_height  [expr {$north_rows * $row_height}]
set tile_rows     [expr {round($tile_height / $row_height)}]
if {abs($tile_rows * $row_height - $tile_height) > 1e-6} {
    error "tile height $tile_height um is not a whole number of rows"
}
set die_height    [expr {$south_height + $tile_height + $north_height}]
set die_width     [snap_up [expr {$strip_aspect * $die_height}] $site_width]

# Widest pitch on the track step that leaves end_width at each end, with
# the leftover split between the two ends
set pitch_room    [expr {($die_width - 2 * $end_width - $tile_width) / ($tile_count - 1)}]
set tile_pitch    [expr {floor($pitch_room / $track_step + 1e-9) * $track_step}]
set row_span      [expr {($tile_count - 1) * $tile_pitch + $tile_width}]
set tile_x0       [expr {floor(($die_width - $row_span) / 2 / $track_step + 1e-9) * $track_step}]
set row_end       [expr {$tile_x0 + $row_span}]
set tile_y        $south_height
set north_y       [expr {$south_height + $tile_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [flow::setting KIT_TRACKS]

puts [format "floorplan: die %.3f x %.3f um, tile pitch %.3f um, channels %.3f um, ends %.3f and %.3f um, bands %.2f / %.2f / %.2f um" \
    $die_width $die_height $tile_pitch [expr {$tile_pitch - $tile_width}] $tile_x0 [expr {$die_width - $row_end}] \
    $south_height $tile_height $north_height]

# =============================================================================
# Tile row
# =============================================================================

# u_tile_0 at the west end
foreach tile $tiles {
    set x [expr {$tile_x0 + [name_index $tile] * $tile_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
}

# =============================================================================
# Sector SRAMs
# =============================================================================

# SRAM s lies under tiles 2s and 2s + 1, flush with the south edge. Its pin
# edge faces the centre, where R2 sits, so that the input registers and R1 of
# the sector lie between the SRAM and the replay controller. The west half is
# mirrored (MY) to turn its pins east.
# An unmirrored SRAM on the 0.144 um step has its M4 pins on M5 tracks.
# The router then drops vias onto them whose M4 overhang shorts the SRAM's
# own supply rails 48 nm inside the edge, so these SRAMs are moved 16 nm
# west, which puts their pins between M5 tracks as in the mirrored ones.
set sram_pin_shift 0.016
set srams         [instances_of fakeregfile_128x64]
set sram_master   [[lindex $srams 0] getMaster]
set sram_width    [microns [$sram_master getWidth]]
set sram_height   [microns [$sram_master getHeight]]
set sector_count  [llength $srams]

foreach sram $srams {
    set sector [name_index $sram]
    set span_west [expr {$tile_x0 + 2 * $sector * $tile_pitch}]
    set span_east [expr {$span_west + $tile_pitch + $tile_width}]
    if {$sector < $sector_count / 2} {
        set x      [snap_up $span_west $track_step]
        set orient MY
        set pin_x  [expr {$x + $sram_width}]
    } else {
        set x      [expr {floor(($span_east - $sram_width) / $track_step) * $track_step - $sram_pin_shift}]
        set orient R0
        set pin_x  $x
    }
    place_macro -macro_name [$sram getName] -location [list $x 0] -orientation $orient -exact
    set sram_pin_x($sector) $pin_x
}

# =============================================================================
# Rows, keep-outs and taps
# =============================================================================

# The sector pins along the south edge keep the grid's vias off the
# bottom ground rail for about 40 um beside each SRAM's pin edge, so cells
# in the first row drew their current along the M1 rail and dropped 2.1%
# against the top's 2.0%. The first row is removed. The muon and output
# pins do the same to the top ground rail along the north edge, where
# buffers of release 1.3's first build dropped 2.4%, so the last row goes
# too.
set block_db [ord::get_db_block]
set last_row_y [expr {[[$block_db getDieArea] yMax] - round($row_height * [$block_db getDbUnitsPerMicron])}]
foreach row [$block_db getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y == 0 || abs($row_y - $last_row_y) < 1} {
        odb::dbRow_destroy $row
    }
}

# The channels between tiles hold no rows. Every tile pin is on a tile's
# north or south edge and every top unit is guided into one of the bands,
# so a cell in a channel would only lengthen its nets. The channels carry
# the few nets that cross the tile row, on M5 and M7, beside the straps.
# Row pieces narrower than a channel's are dropped, and the wider pieces
# at the two ends of the tile row stay.
set channel_rows [expr {$tile_pitch - $tile_width - 2 * $halo_x}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {$channel_rows + 1.0}]

# =============================================================================
# Pins
# =============================================================================

# Spread ports evenly over one stretch of an edge, in the order given
proc spread_pins {names layer edge from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# Sector lanes on the south edge, each beside the pin edge of its SRAM
set lane_pin_span 36.0
set lane_pin_gap  3.0
for {set sector 0} {$sector < $sector_count} {incr sector} {
    set names [concat [flow::port_names sec${sector}_valid] [flow::port_names sec${sector}_last] [flow::port_names sec${sector}_data*]]
    if {$sector < $sector_count / 2} {
        set from [expr {$sram_pin_x($sector) + $lane_pin_gap}]
    } else {
        set from [expr {$sram_pin_x($sector) - $lane_pin_gap - $lane_pin_span}]
    }
    spread_pins $names M5 south $from [expr {$from + $lane_pin_span}]
}

# Muon lane west of the centre, results and status east of it
set centre [expr {$die_width / 2}]
set muon_ports   [concat [flow::port_names mu_valid] [flow::port_names mu_last] [flow::port_names mu_data*]]
set output_ports [concat [flow::port_names out_valid] [flow::port_names out_last] [flow::port_names out_data*]]
set status_ports [concat [flow::port_names sts_ready] [flow::port_names sts_err*]]
spread_pins $muon_ports   M5 north [expr {$centre - 76}] [expr {$centre - 4}]
spread_pins $output_ports M5 north [expr {$centre + 4}]  [expr {$centre + 76}]
spread_pins $status_ports M5 north [expr {$centre + 80}] [expr {$centre + 90}]

# Clock and scan enable at the top of the south band, where the clock trunk
# runs east. The reset pipeline starts at the west end of the tile row, so
# rst_n enters between the bands, above the scan ports.
place_pin -pin_name clk     -layer M4 -location [list 0 [expr {$south_height - 4.0}]] -force_to_die_boundary
place_pin -pin_name scan_en -layer M4 -location [list 0 [expr {$south_height - 6.0}]] -force_to_die_boundary
place_pin -pin_name rst_n   -layer M4 -location [list 0 [expr {$north_y - 1.0}]] -force_to_die_boundary

set scan_ports {}
foreach scan_in [flow::port_names scan_in*] scan_out [flow::port_names scan_out*] {
    lappend scan_ports $scan_in $scan_out
}
spread_pins $scan_ports M4 west [expr {$tile_y + 2}] [expr {$north_y - 3}]

# =============================================================================
# Power grid
# =============================================================================

flow::connect_supplies
set_voltage_domain -name CORE -power [flow::setting KIT_POWER] -ground [flow::setting KIT_GROUND]

# Bands: M1 and M2 rails, M5 and M6 straps, M7 straps over the whole strip.
# M7 carries the supply pins where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand 5.4 um apart. At 10.8 um the rails between the last
# strap and an SRAM's pin edge, where its registers and hold buffers
# crowd, dropped 2.6% against the top's 2.0% share of the static budget.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: M5 straps reach the M4 supply pins, M6 straps reach M7
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Tiles: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name tile -macro -cells tkmu_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

flow::save_stage floorplan
