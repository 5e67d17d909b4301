# -----------------------------------------------------------------------------
# congestion.tcl : global route of the placed top, by band
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow::read_corner ss
read_macro_timing
flow::load_stage place
read_sdc $func_sdc
flow::set_wires $signal_layers $clock_layers
flow::tool_hook

set folder [flow::build_path reports]
file mkdir $folder
set report [file join $folder congestion.rpt]
file delete $report

# A route that ends with overflow stops with an error. Only then is it run
# again, accepting the overflow, to list the congested gcells by band.
set routed [expr {![catch {global_route -verbose} message]}]
if {!$routed} {
    puts "congestion: $message"
    global_route -verbose -allow_congestion -congestion_report_file $report
    if {![file exists $report]} {
        error "congestion: the route overflowed but wrote no report"
    }
}

# =============================================================================
# Overflow by band
# =============================================================================

set tiles [instances_of tkmu_tile]
set tile_box [[lindex $tiles 0] getBBox]
set tile_y0 [microns [$tile_box yMin]]
set tile_y1 [microns [$tile_box yMax]]

set bands {south_band 0 tile_row 0 north_band 0}
if {!$routed} {
    set file [open $report]
    set overflow 0
    while {[gets $file line] >= 0} {
        regexp {overflow:\s*(\d+)} $line -> overflow
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set y [expr {($y0 + $y1) / 2}]
            if {$y < $tile_y0} {
                dict incr bands south_band $overflow
            } elseif {$y > $tile_y1} {
                dict incr bands north_band $overflow
            } else {
                dict incr bands tile_row $overflow
            }
            set overflow 0
        }
    }
    close $file
    if {[tcl::mathop::+ {*}[dict values $bands]] == 0} {
        error "congestion: the route overflowed, but no gcell of $report could be read"
    }
}

set out [open [file join $folder congestion.figures] w]
dict for {band overflow} $bands {
    puts $out [format "%-18s %s" ${band}_overflow $overflow]
    puts [format "congestion %-18s %s" ${band}_overflow $overflow]
}
close $out
