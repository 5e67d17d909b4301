# -----------------------------------------------------------------------------
# register_setup.tcl : worst setup paths of the routed top by path class
# -----------------------------------------------------------------------------

source flow/tkmu/setup.tcl

set corner [flow::setting SETUP_CORNER]
set sdc    [flow::setting SETUP_SDC]
set out    [flow::setting SETUP_OUT]
file mkdir $out

# =============================================================================
# Design, parasitics and constraints of one corner
# =============================================================================

flow::read_corner $corner
read_liberty [flow::setting TKMU_SRAM_LIB]
read_liberty [flow::setting TKMU_TILE_LIB_[string toupper $corner]]
flow::load_stage final

# As in the final stage, the SPEF is read before the constraints, which
# choose their reference pin from the timing, and again behind their loads.
read_spef [flow::build_path final.spef]
flow::read_built_sdc $sdc
read_spef [flow::build_path final.spef]

# =============================================================================
# Path classes
# =============================================================================

proc pin_class {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_property [$pin instance] ref_name]
    switch -glob -- $cell {
        DLL*            { return latch }
        SDFH* - DFF*    { return flop }
        ICG*            { return clock_gate }
        tkmu_tile       { return tile }
        fakeregfile_*   { return sram }
    }
    return other
}

# One path to every endpoint. A search that finds none is taken as an empty
# list.
if {[catch {find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1} ends]} {
    set ends {}
}
if {![llength $ends]} {
    puts "SETUP FAIL: no setup path at $corner"
    exit 1
}

set worst [dict create]
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set class "[pin_class $start_pin]_to_[pin_class $end_pin]"
    set slack [get_property $end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
}

# =============================================================================
# Figures and reports
# =============================================================================

# Slacks are in the libraries' unit, ps.
set figures [open [file join $out setup_$corner.figures] w]
proc figure {name value} {
    puts $::figures [format "%-26s %s" $name $value]
    puts [format "setup %-26s %s" $name $value]
}

figure endpoints [llength $ends]
figure worst_ps [format %.1f [worst_slack -max]]
figure worst_hold_ps [format %.1f [worst_slack -min]]
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start_pin end_pin
    figure $class [format "%.1f %s %s" $slack $start_pin $end_pin]
}
close $figures

# The worst paths of the corner, then those between the top's own flops
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file join $out setup_$corner.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins] \
    > [file join $out setup_flops_$corner.rpt]
puts "SETUP DONE $corner"
