# -----------------------------------------------------------------------------
# extraction_timing.tcl : clock arrival and slack of one SPEF at SS
# -----------------------------------------------------------------------------

set level [expr {[info exists ::env(EXTRACT_LEVEL)] ? $::env(EXTRACT_LEVEL) : "tkmu"}]
source [file join [file dirname [info script]] .. flow $level setup.tcl]
source [file join $flow_lib trunk.tcl]

set spef    [flow::setting TIMING_SPEF]
set figures [flow::setting TIMING_FIGURES]

# =============================================================================
# Layout, SS views and parasitics
# =============================================================================

flow::read_corners ss
if {[info commands macro_corner_libs] ne ""} {
    foreach pair [macro_corner_libs] {
        read_liberty -corner ss [lindex $pair 0]
    }
}
flow::load_stage final
flow::set_wires $signal_layers $clock_layers

# The constraints take their port reference from the clock arrival at hand,
# so the SPEF is read ahead of them as well as after.
read_spef $spef
flow::read_built_sdc $func_sdc
read_spef $spef

# The top's lockup latches borrow in this mode and read 0.0 setup slack,
# which hides every other path. They are cut here, in this session only.
set lockups [get_pins -quiet lockup_*/D]
if {[llength $lockups]} {
    set_false_path -to $lockups
}

# =============================================================================
# Figures
# =============================================================================

proc midway {pin} {
    set arrival [flow::clock_arrival $pin ss]
    if {![llength $arrival]} {
        error "extraction_timing: no clock arrival at [get_full_name $pin]"
    }
    return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

set results [list spef $spef register_mean_ps [format %.2f [mean_clock_arrival clk]]]

# Clock pins of the sixteen tiles, at the top
if {$level eq "tkmu"} {
    set tile_total 0.0
    set tile_pins [get_pins u_tile_*/clk]
    if {[llength $tile_pins] != 16} {
        error "extraction_timing: [llength $tile_pins] tile clock pins, not 16"
    }
    foreach pin $tile_pins {
        set tile_total [expr {$tile_total + [midway $pin]}]
    }
    lappend results \
        tile_mean_ps [format %.2f [expr {$tile_total / 16}]] \
        tile_0_ps    [format %.2f [midway [get_pins u_tile_0/clk]]] \
        tile_15_ps   [format %.2f [midway [get_pins u_tile_15/clk]]]
}

# Flip-flops of the level, without the macros and latches
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        lappend flops $cell
    }
}
set flop_clocks [get_pins -of_objects $flops -filter "is_clock"]
set flop_data   [get_pins -of_objects $flops -filter "direction == input && !is_clock"]
set flop_path   [find_timing_paths -path_delay max -from $flop_clocks -to $flop_data]
if {![llength $flop_path]} {
    error "extraction_timing: no path between flip-flops"
}

lappend results \
    setup_ps       [format %.2f [worst_slack -max]] \
    setup_flops_ps [format %.2f [get_property $flop_path slack]] \
    hold_ps        [format %.2f [worst_slack -min]]

set out [open $figures w]
foreach {name value} $results {
    puts $out [format "%-18s %s" $name $value]
    puts [format "timing %-18s %s" $name $value]
}
close $out

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap} -digits 2
