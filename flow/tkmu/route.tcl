# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing of the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib trunk.tcl]
source [file join $flow_lib steps.tcl]
source [file join [file dirname [info script]] latency.tcl]

flow::read_both_corners [macro_corner_libs]
flow::load_stage cts
flow::set_wires $signal_layers $clock_layers
flow::bar_cells
flow::tool_hook

# =============================================================================
# Global route and repair
# =============================================================================

set folder [flow::build_path reports]
file mkdir $folder
global_route -congestion_report_file [file join $folder route_congestion.rpt] -verbose

# The constraints choose their port reference pins from the timing at
# hand, as the sign-off does, so the routed wires are estimated before
# they are read and again for the new scenes.
estimate_parasitics -global_routing
flow::read_modes [list [list func $func_sdc] [list shift $shift_sdc]] [macro_corner_libs]
estimate_parasitics -global_routing
report_clock_tree_latencies global_route
flow::report_stage global_route $vt_pattern

global_route -start_incremental
flow::hold_spare_flops 1
repair_timing -setup
flow::hold_spare_flops 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
flow::report_stage global_route_repaired $vt_pattern

# =============================================================================
# Detailed route
# =============================================================================

# Violations that the router's own check finds, written to a report
proc router_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

detailed_route -verbose 1
puts "route: [router_violations [file join $folder route_drc.rpt]] violations after detailed routing"

# =============================================================================
# Leaf balance on extracted wires
# =============================================================================

# The tree was balanced on placed estimates, and its routed leaves spread
# over 120 ps at SS. Early leaves now get delay cells on the extracted
# timing, ahead of the routed repair, which then fixes hold against the
# final clock. The target is the arrival that three quarters of the leaves
# reach, because the latest few would set the whole tree, and the tiles
# with it, later. A second round on the new extraction adds what the first
# one fell short by, and a delay cell that pushed its leaf more than
# balance_allowance past the target comes out again. The first buffers of
# long input nets also go back to their pins here, where the repair still
# sees their hold.
set balance_share     0.75
set balance_allowance 20.0
set output_registers {}
foreach pin [get_fanin -to [get_ports {out_* sts_*}] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
        lappend output_registers [get_full_name [get_cells -of_objects $pin]]
    }
}
set spef [flow::build_path route_balance.spef]
set target {}
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
    write_spef $spef
    read_spef $spef
    set_mode func
    set moves [expr {$round == 1 ? [input_buffer_moves 25.0] : {}}]
    global_route -start_incremental
    lassign [balance_leaves $balance_share BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L 26.0 [expr {$round == 1 ? 0.2 : 0.5}] \
        clock_pad_route$round \
        $output_registers $target] target pads touched
    foreach move $moves {
        lassign $move name x y port length
        set inst [[ord::get_db_block] findInst $name]
        $inst setLocation $x $y
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    set moved [lmap move $moves {lindex $move 0}]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pad_route$round* [$inst getName]]
            && [$inst getName] ni $moved} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts [format "route: leaf balance round %d to %.1f ps at SS, %d delay cells, %d input buffers to their pins" \
        $round $target $pads [llength $moves]]
    detailed_route -verbose 1
}

# Delay cells that overshoot
extract_parasitics -ext_model_file [flow::setting FLOW_RCX_RULES]
write_spef $spef
read_spef $spef
global_route -start_incremental
lassign [trim_leaves $target $balance_allowance clock_pad_route* $output_registers] removed touched
foreach name [lsort -unique $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "route: $removed delay cells taken out again"
if {$removed} {
    detailed_route -verbose 1
}
puts "route: [router_violations [file join $folder route_drc.rpt]] violations after the leaf balance"

# Hold is repaired here alone, on extracted wires, with the kit's delay
# cells freed for it. An HB4xp67 gives about 35 ps at FF for the area of a
# BUFx4, which gives 18.
unset_dont_use [get_lib_cells $hold_delay_cells]

# Repair on extracted wires, where the layout tool offers it
if {[flow::tool_step routed_repair]} {
    puts "route: [router_violations [file join $folder route_drc.rpt]] violations after the routed repair"
}

estimate_parasitics -global_routing
report_clock_tree_latencies route
flow::report_stage route $vt_pattern
dict for {name value} [flow::scene_slacks {ss ff shift_ss shift_ff}] {
    puts [format "route %-18s %s" $name $value]
}

flow::save_stage route
