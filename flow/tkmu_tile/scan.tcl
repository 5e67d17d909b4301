# -----------------------------------------------------------------------------
# scan.tcl : swap every tile flop for its scan twin
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corner ss
flow::load_stage floorplan
flow::tool_hook

# scan_replace crashes on ASAP7, so the flops are swapped on the database.
# The scan flop has only QN, like the plain one, so no net changes sense.
set swapped [flow::swap_scan_flops $flop_pattern $scan_twin SE scan_en]
set left [llength [flow::flops {^(DFF|DHL|DLL)}]]
puts "scan: $swapped flops swapped, $left other storage cells left"
if {$left || !$swapped} {
    error "scan: storage cells without a scan twin"
}

flow::save_stage scan
